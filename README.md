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

![Routed layout, M3 to M7](runs/chan_routed.png)

The block is **not signed off**. It is routed and streamed on the L-shaped
floorplan, and one full `signoff run` in the func, mbist and shift modes
(run 07) met timing at every corner, routed without a violation, passed DRC,
LVS, equivalence and gate simulation of every bench run on the final
netlist, and ended SIGNOFF OPEN. Two items stay open in [signoff/pending](signoff/pending): the 16
scan_out ports have no buffer of their own (fixed in the chains stage, not
yet routed), and the IR drop check, which signoff judges with the kit's
macro power added to the specified one (a 'tool:' row; the project's own
check at the specified macro powers stands in and passes). RTL freeze is
declared below.

## Targets

Figures come from run 07 (commit `1ca7e03`, [runs/r07_first_full_signoff.rst](runs/r07_first_full_signoff.rst)) unless the row names another run; the table of runs is [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, func and mbist | 941 ps at SS, 5% OCV, extracted | setup WNS +61.9 ps at SS, +303.8 TT, +399.5 FF; hold +12.0 SS, +8.7 TT, +2.7 FF (mbist +3.9); TNS 0 | met | r07 |
| Shift mode | 100 MHz | setup +113.5 ps at SS, hold +2.7 ps at FF, TNS 0 | met | r07 |
| Size | about 50,000 cells placed | 50,787 at placement (46,687 without taps), 53,038 routed without taps and fill, 45,106 at synthesis | met | r07 |
| Macros | 16 to 22 (18 at 15 taps) | 18 | met | r07 |
| Starting utilization | 54% | 53.6% of the L core at the floorplan (52.6% by check_floorplan's count of the synthesized cells); H is rounded up to whole rows | met | r07 |
| SLVT share | at most 35% of cells | 0.7% (350 of 52,500) | met | r07 |
| Static IR drop | at most 2.5% per rail, 2.0 mW a 256x64, 1.2 mW a 1R1W | own check: VDD 2.31%, VSS 1.92%; signoff: VDD 11.70%, VSS 9.42% with the kit's macro power added | open (tool) | r07 |
| Throughput | one bin per cycle (goal 0.999) | 1.0000 bins per cycle | met | r07, `test=workload` |
| MBIST | every macro, at most 12,000 cycles, on the final netlist | 5,365 cycles; every MBIST run passes on the final netlist | met | r07 |
| Branch state read to write-back | at most 7 cycles | 2 cycles (`make check-state-latency`) | met | r07 |
| Scan | at most 16 chains within 10%, every flop but synchronizers | 16 chains of 646 to 647 flops, 10,337 of 10,337 scan flops | met | r07 |
| Scan-out ports | a buffer on every port | 16 scan_out ports driven by a chain flop that also feeds logic | open | r07 |
| Known outputs after reset | no output unknown after reset (Icarus, four-state) | every output port known from the 4th edge after reset | met | r07 |
| Routing, DRC, LVS | M1 to M7, no violation | 0 router violations, 0 DRC, 0 opens or shorts | met | r07 |
| Bench, coverage, mutants | all runs pass; 90%; 85% and 70% | 12 of 12; 100% lines, 99.7% branches; 90% and 85% | met | r07 |
| Gate simulation | every run on the synthesized and final netlists | every run passes on both, from three random starts and all ones | met | r07 |
| Sign-off | SIGNOFF PASS in func, mbist, shift | SIGNOFF OPEN: 26 checks pass, open are electrical (port buffers) and ir (tool) | open | r07 |

## RTL freeze

The RTL is frozen at commit `ebc6386` (the last change to rtl/), since run
07 called for no RTL change. It synthesizes to 45,106 cells with 6,406 um2
of cell area and 7,167 um2 of macros (18). At the 54% starting utilization
this gives H = 120.54 um, rounded up to whole rows: a core L of 241.92 x
120.96 um less a notch of 72.58 x 54.54 um at its lower right (25,304 um2),
inside a die polygon of (0, 0), (0, 123.12), (244.08, 123.12),
(244.08, 54.54), (171.504, 54.54), (171.504, 0) um. The outline is built
from these figures from now on (doc/plan.rst 12.3). A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

## Building and testing

The project needs the machine's `signoff` command, OpenROAD, Yosys (with
read_slang), Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy. The
test command is

    make ci

which runs the model's self-tests, checks that the committed slot package is
what `model/sched_table.py` writes, runs `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with its
checks (constraints, macros, supplies, `scripts/check_floorplan.tcl` and its
bad input), the four-state reset check, the branch-state latency check (each
with its bad input), and `signoff run --early` on the placed database.
`.ci/run` installs what is missing and calls it.

    make signoff

rebuilds the block from a clean checkout to GDS (synthesis, floorplan, scan,
placement, chains, clock trees, global and detailed routing, fill, GDS), draws
the routed picture, runs `signoff run signoff/chan.toml` in all three modes,
and then the own checks on the final database (`make own-checks`). It takes
about three hours on 12 threads, most of it in detailed routing. The stages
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
| doc/ | plan, interface, design review, integration notes |
| runs/ | table of runs, run records, layout pictures |
