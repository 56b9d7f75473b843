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

![Routed layout of run 09: macros by role, pin groups on their edges, signal routing in grey, supplies off](runs/chan_routed.png)

The block is **signed off**: `make signoff` on run 09 printed SIGNOFF PASS
in the func, mbist and shift modes, and every own check passed with each bad
input failing as it must. Release 1.1 (below) hands it over. Since release
1.0 each register file has a supply grid of its own, which brought sign-off's
static IR drop from VDD 4.45% and VSS 5.44% to 1.71% and 1.23%, and a
post-route stage repairs hold on the extracted routed database, which took
the worst hold at FF from +3.3 ps to +10.5 ps. Run 09 is the run that every
figure below comes from.

## Targets

Figures come from run 09 ([runs/r09_regfile_grid_and_routed_hold.rst](runs/r09_regfile_grid_and_routed_hold.rst)): `make signoff` started from an empty build folder at commit `47afd01` and, after the post-route stage was mended twice in the same folder (every earlier stage up to date), ran the stage, fill, GDS, the sign-off command and the own checks at commit `2962b3b`: SIGNOFF PASS, own checks exit 0. The table of runs is [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, func and mbist | 941 ps at SS, 5% OCV, extracted | setup WNS +84.1 ps at SS, +307.4 TT, +344.5 FF; hold +22.1 SS, +15.3 TT, +10.5 FF; TNS 0 | met |
| Shift mode | 100 MHz | setup +157.9 ps at SS, hold +10.5 ps at FF, TNS 0 | met |
| Hold margin after routing | the flow's 10 ps, for flat timing at the chip level | +10.5 ps at FF in every mode after the post-route stage (run 08: +3.3 ps) | met |
| Outline | L, W = 2H, notch 30% of W by 45% of H, at 54% | die 245.16 x 122.58 um (W = 2H, 30,051.7 um2, goal at most 30,060), notch 73.548 x 55.62 um (30.0% x 45.4%) | met |
| Starting utilization | 54% | 53.9% of the L core (54.4% one rail pair lower) | met |
| Size | about 50,000 cells placed | 50,170 at placement with taps, 52,721 routed without taps and fill, 45,106 at synthesis (signoff's count) | met |
| Macros | 16 to 22 (18 at 15 taps) | 18 | met |
| SLVT share | at most 35% of cells | 0.7% (367 of 52,183) | met |
| Static IR drop | at most 2.5% per rail | signoff (kit Liberty plus 2.0 mW a 256x64, 1.2 mW a 1R1W): VDD 1.71%, VSS 1.23%; own check at the specified powers alone: VDD 1.05%, VSS 1.05% | met |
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
| Sign-off | SIGNOFF PASS in func, mbist, shift | SIGNOFF PASS: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults | met |

## Release 1.1

Release 1.1 is commit `fcdb4f2` (tag `v1.1`, local). After `2962b3b` only the hand-off SPEF's
extraction (`7_views.tcl` and its make rule), the README, the run records,
runs/signoff.csv, the picture and the documents changed, so its database is run 09's. `signoff run
signoff/chan.toml --release` on that database (run in the checkout of `2962b3b`) printed

    SIGNOFF PASS chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Changes from release 1.0 (commit `ab59572`):

- Each register file has M5 straps at 1.08 um and M7 straps at 2.16 um of
  its own ([doc/design_review.rst](doc/design_review.rst) LR-6). Sign-off's
  IR item now passes, and the 'tool:' row for it is gone from
  [signoff/pending](signoff/pending), which is empty.
- A post-route stage (`make eco`, `flow/stages/5_3_eco.tcl`) repairs hold on
  the extracted routed database at SS, TT and FF to 11 ps for the flow's
  10 ps margin, and routes the change incrementally (LR-7). It added 218
  cells in run 09.
- The flow's routed timing reports and the hand-off SPEF use sign-off's cut
  resistances, and the reports read the extraction through a SPEF (in the
  same session it never reached the timer, so release 1.0's routed `make
  timing` reports had no wire parasitics).

The views are rebuilt from a clean checkout with

    make signoff      # flow to GDS, sign-off command, own checks
    make views        # hand-off views of the routed database (about 15 min)
    make check-timing-model check-timing-model-fail

`make views` writes into build/flow/views: the abstract chan.lef (the L as
built, signal pins as placed, VDD and VSS on M8 and M9, obstructions on M1 to
M7), the netlist chan.v without physical-only cells, SPEF at the slow,
typical and fast corners (one extraction, since the kit has one rule set),
the SDC of each mode, Liberty models of func and shift at each corner with
an early twin for hold, and the scan chain listing. For release 1.1 the
views were made from run 09's database, and `make check-timing-model` found
every group of every mode within 1 ps at SS and FF; its bad case failed as it
must. The GDS is build/flow/6_final.gds, where the kit's fake SRAMs are empty
cells. The interface is [doc/interface.rst](doc/interface.rst), integration
notes are [doc/integration.rst](doc/integration.rst), scan and MBIST are
[doc/test.rst](doc/test.rst), and the SRAM power estimates are
[doc/power.rst](doc/power.rst).

Open items and known weaknesses:

- Run 09 was not rebuilt from an empty folder at its last commit: the
  stages up to detailed routing were built at `47afd01` and found up to date
  at `2962b3b`, where only the post-route stage's files differed.
- The timing models match the block's own timing (1 ps tolerance, both from
  OpenSTA); they have not been used at a top level or compared with flat
  top-level timing, and the typical models are not checked.
- The post-route stage routes the whole die again (44 minutes in run 09).
  Its guard against a delay cell that costs setup never triggered.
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
placement, chains, clock trees, global and detailed routing, hold repair on
the routed database, fill, GDS), draws the routed picture, runs `signoff run
signoff/chan.toml` in all three modes, and then the own checks on the final
database (`make own-checks`). In run 09 the flow took 57 minutes to the routed database and 44 for
the post-route stage, and the sign-off command 20, on 8 threads a stage and
12 for detailed routing, on a 15-core machine shared with other runs
(release 1.0's rebuild on an idle machine took 42 minutes in all, without
the post-route stage). Expect about two hours on a shared machine. The stages and checks are described
in [doc/integration.rst](doc/integration.rst).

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
