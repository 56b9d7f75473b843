# Livingstonite-CHAN

Livingstonite-CHAN is one channelizer slice of a radio-astronomy correlator
F-engine, built as the hardened block `chan` in ASAP7 at 1.0625 GHz. Four
interleaved complex streams of 10-bit samples are split by a four-level tree
of complex half-band filters into 16 subbands each, requantized to 8 bits,
corner-turned, and transformed by a streaming 64-point FFT into 1,024
channels of 259 kHz per stream, one 12-bit bin per cycle. A register ring
holds gains, FFT scaling and the memory BIST, and the block has full scan.
The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst).

![Routed layout of run 08: macros by role, pin groups on their edges, signal routing in grey, supplies off](runs/chan_routed.png)

The block is **not signed off**. Release 1.0 (below) hands it over with the
verdict SIGNOFF OPEN: every sign-off check passes in the func, mbist and
shift modes apart from the static IR drop, which stays open as a 'tool:' row
in [signoff/pending](signoff/pending). signoff adds the specification's
macro power to the kit's fake Liberty macro power and so judges each macro
at 2.5 to 6 times the specified figure. The project's own IR check at the
specified macro powers stands in for it and passes. Run 08 (a clean
`make signoff`) is the run that every figure below comes from.

## Targets

Figures come from run 08 ([runs/r08_die_outline_and_closure.rst](runs/r08_die_outline_and_closure.rst)): the flow built from an empty build folder at commit `01fbf55`, and `make signoff` at commit `9004fef` (the same flow inputs, so every stage was up to date) ran the sign-off command and the own checks on it: SIGNOFF OPEN, own checks exit 0. The table of runs is [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, func and mbist | 941 ps at SS, 5% OCV, extracted | setup WNS +85.5 ps at SS, +333.8 TT, +384.7 FF; hold +14.8 SS, +8.5 TT, +3.3 FF; TNS 0 | met |
| Shift mode | 100 MHz | setup +123.7 ps at SS, hold +3.3 ps at FF, TNS 0 | met |
| Outline | L, W = 2H, notch 30% of W by 45% of H, at 54% | die 245.16 x 122.58 um (W = 2H, 30,051.7 um2, goal at most 30,060), notch 73.548 x 55.62 um (30.0% x 45.4%) | met |
| Starting utilization | 54% | 53.9% of the L core (54.4% one rail pair lower) | met |
| Size | about 50,000 cells placed | 50,170 at placement with taps, 52,499 routed without taps and fill, 45,106 at synthesis (signoff's count) | met |
| Macros | 16 to 22 (18 at 15 taps) | 18 | met |
| SLVT share | at most 35% of cells | 0.7% (367 of 51,961) | met |
| Static IR drop | at most 2.5% per rail, 2.0 mW a 256x64, 1.2 mW a 1R1W | own check: VDD 1.11%, VSS 1.08%; signoff: VDD 4.45%, VSS 5.44% with the kit's macro power added | open (tool) |
| Throughput | one bin per cycle (goal 0.999) | 1.0000 bins per cycle (`test=workload`) | met |
| MBIST | every macro, at most 12,000 cycles, on the final netlist | 5,365 cycles; every MBIST run passes on the final netlist | met |
| Branch state read to write-back | at most 7 cycles | 2 cycles over 4 seeds, with a core reset and a BIST run in mid-traffic (`make check-state-latency`) | met |
| Scan | at most 16 chains within 10%, every flop but synchronizers | 16 chains of 646 to 647 flops, 10,337 of 10,337 scan flops, a 1,358-cycle pattern shifts through all | met |
| Scan-out ports | a buffer on every port | a BUFx2 beside each of the 16 ports; sign-off finds 0 ports without a buffer | met |
| Known outputs after reset | no output unknown after reset (Icarus, four-state) | every output known from the 4th edge after reset, through samples, bins and ring accesses | met |
| Routing, DRC, LVS | M1 to M7, no violation | 0 router violations, 0 DRC on 65 of 325 windows, 0 opens or shorts | met |
| Bench, coverage, mutants | all runs pass; 90%; 85% and 70% | 12 of 12; 100% lines, 99.7% branches; mutants 90% (27 of 30) and 85% (17 of 20) | met |
| Gate simulation | every run on the synthesized and final netlists | 24 of 24 | met |
| Power | reported | 138.2 mW at TT on `test=workload`, of which the macros' 110.6 mW are the kit's fake Liberty figure plus the specified 28.0 mW ([doc/power.rst](doc/power.rst)) | estimate |
| Sign-off | SIGNOFF PASS in func, mbist, shift | SIGNOFF OPEN: every check passes but ir (tool) | open (tool) |

## Release 1.0

Release 1.0 is commit `ab59572` (tag `v1.0`). After `9004fef` only the
README, the run record, the picture and the documents changed, so its
database is run 08's. `signoff run signoff/chan.toml --release` on that
database printed

    SIGNOFF FAIL chan (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

since the release bars allow no open item. The one open item is the IR row
above. Without `--release` the same database gives SIGNOFF OPEN.

The views are rebuilt from a clean checkout with

    make signoff      # flow to GDS, sign-off command, own checks (about 1.5 h)
    make views        # hand-off views of the routed database (about 15 min)
    make check-timing-model check-timing-model-fail

`make views` writes into build/flow/views: the abstract chan.lef (the L as
built, signal pins as placed, VDD and VSS on M8 and M9, obstructions on M1 to
M7), the netlist chan.v without physical-only cells, SPEF at the slow,
typical and fast corners (one extraction, since the kit has one rule set),
the SDC of each mode, Liberty models of func and shift at each corner with
an early twin for hold, and the scan chain listing. The GDS is
build/flow/6_final.gds, where the kit's fake SRAMs are empty cells. The
interface is [doc/interface.rst](doc/interface.rst), integration notes are
[doc/integration.rst](doc/integration.rst), scan and MBIST are
[doc/test.rst](doc/test.rst), and the SRAM power estimates are
[doc/power.rst](doc/power.rst).

Open items and known weaknesses:

- Static IR drop ('tool:' row): signoff judges 7.05 mW a register file and
  4.99 mW a 256x64 where 1.2 and 2.0 mW are specified. The own check
  (`make check-ir`) at the specified powers gives VDD 1.11%, VSS 1.08%.
- Hold at FF is met by 3.3 ps (engine A result into a schedule entry).
- The timing models match the block's own timing (1 ps tolerance, both from
  OpenSTA); they have not been used at a top level or compared with flat
  top-level timing, and the typical models are not checked.
- The router's first pass still leaves about 10,000 markers, most of them
  pin access on M2 in the dense logic.
- The lockup latches' hold margin is only what sign-off times. The DRC deck
  ran on 65 of the die's 325 windows, and its stock-class markers are not
  judged. LVS traces metal to pins only, since the kit has no LVS deck.
- The power and IR figures rest on the kit's fake macro views.

## RTL freeze

The RTL is frozen at commit `ebc6386` (the last change to rtl/), since run
07 called for no RTL change. The frozen RTL synthesizes to 45,106 cells
(signoff's count) with 6,406.1 um2 of cell footprint and 7,167.1 um2 of
macros (18). The die is derived from it: W = 2H exactly, a notch of at least
0.30 W by 0.45 H snapped outward, and H the smallest whole number of rail
pairs at which the L core is filled to at most 54%. That gives a die of
245.16 x 122.58 um, polygon (0, 0), (0, 122.58), (245.16, 122.58),
(245.16, 55.62), (171.612, 55.62), (171.612, 0) um, with a core of 243.00 x
120.42 um at (1.08, 1.08) um and a notch of 73.548 x 55.62 um (53.9%). The
derivation is in doc/plan.rst 12.2 and 12.3. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Building and testing

The project needs the machine's `signoff` command, OpenROAD, Yosys (with
read_slang), Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy. The
test command is

    make ci

which runs the model's self-tests, checks that the committed slot package is
what `model/sched_table.py` writes, runs `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with its
checks (constraints, macros, supplies, `scripts/check_floorplan.tcl` and its
bad macro and bad outline inputs), the four-state reset check, the branch-state latency check (each
with its bad input), and `signoff run --early` on the placed database.
`.ci/run` installs what is missing and calls it.

    make signoff

rebuilds the block from a clean checkout to GDS (synthesis, floorplan, scan,
placement, chains, clock trees, global and detailed routing, fill, GDS), draws
the routed picture, runs `signoff run signoff/chan.toml` in all three modes,
and then the own checks on the final database (`make own-checks`). It takes
about 1.5 hours (72 minutes of flow on 8 and 12 threads in run 08, then the
sign-off command and the own checks). The stages
and checks are described in [doc/integration.rst](doc/integration.rst).

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; `chan_sched_pkg.sv` is generated |
| sim/ | simulation models of the three macro types |
| model/ | bit-exact reference model, slot-table generator and their self-tests |
| tb/, tests/ | self-checking testbench, case generator and cases |
| constraints/ | SDC by mode, clock and interface |
| flow/, scripts/ | Tcl flow library, block files, stages and own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | plan, interface, design review, integration notes, scan and MBIST, SRAM power estimates |
| runs/ | table of runs, run records, layout pictures |
