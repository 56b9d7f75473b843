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

![Placed layout](runs/chan_placed.png)

The block is **not signed off**. It is placed on the L-shaped floorplan;
CI's flow ends there, and the later stages (scan chains, clock trees,
routing) have had one trial that stopped in detailed routing. The open items
are listed in [signoff/pending](signoff/pending).

## Targets

Figures come from commit `a7f72cf` (runs 03 and 04 in [runs/runs.rst](runs/runs.rst)); a clean-clone CI run of `9015d4b` gave the same placement and timing.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, func and mbist | 941 ps at SS | placed setup WNS +86.8 ps, TNS 0 (ideal clocks, placement parasitics) | open (no tree or routing) | r04 |
| Size | about 50,000 cells placed | 46,687 placed (taps excluded), 45,124 at synthesis | on target so far | r01, r04 |
| Macros | 16 to 22 (18 at 15 taps) | 18 | met | r04 |
| Starting utilization | 54% | 53.6% of the L core (LEF areas; 120.96 x 241.92 um, notch 72.58 x 54.54 um) | met | r04 |
| SLVT share | at most 35% of cells | 0% at placement | met so far | r04 |
| Throughput | one bin per cycle (goal 0.999) | 1.0000 bins per cycle | met | r03, `test=workload` |
| MBIST time | at most 12,000 cycles | 5,365 (port-level upper bound) | met in RTL | r03, `test=mbist` |
| Branch state read to write-back | at most 7 cycles | 2 cycles | met by design | plan 3.4 |
| Scan | at most 16 chains within 10%, every flop but synchronizers | 16 chains of 642 to 643 flops shift correctly on the first stitched trial database (`make check-scan`); not yet on a final netlist | open | r05 |
| Known outputs after reset | no output unknown after reset (Icarus, four-state) | every output port known from the 4th edge after reset, on the synthesized netlist | met | r05 |
| Clock tree and routing | trees built, routed on M1 to M7 | first trial on older RTL: core flops at 311 to 375 ps, 4,363 hold cells, global route without overflow, setup -1.3 ps and hold +10.0 ps after repair; detailed routing not finished | open | r06 |
| Static IR drop | at most 2.5% per rail | not measured | open | |
| Shift mode | 100 MHz | first tree trial missed (scan_out[2] on a ring_clk flop, reset synchronizer hold -52 ps); after the flow's fixes a test database reads +38.8 ps setup and +28.8 ps hold at SS, not yet routed | open | r06 |
| Bench, coverage, mutants | all runs pass; 90%; 85% and 70% | 12 of 12; 100% lines, 99.7% branches; 27 of 30, 17 of 20 | met | r03 |
| Gate simulation | every run on the synthesized and final netlists | synthesized netlist: every run passes from three random starts and all ones; final netlist not built | open | r03 |
| Sign-off | SIGNOFF PASS in func, mbist, shift | not run whole: the flow ends at placement | open | |

## Building and testing

The project needs the machine's `signoff` command, OpenROAD, Yosys (with
read_slang), Verilator, Icarus Verilog, and Python 3 with NumPy. The test command is

    make ci

which runs the model's self-tests, checks that the committed slot package is
what `model/sched_table.py` writes, runs `signoff run --only
lock,design,bench,mutants`, the flow through placement with its checks
(constraints, macros, supplies, `scripts/check_floorplan.tcl` and its bad
input), the four-state reset check and its bad input, and `signoff run --early`
on the placed database. `.ci/run` installs
what is missing and calls it. The flow's stages are `make synth`,
`floorplan`, `scan`, `place`, `reports` and `images`
([doc/integration.rst](doc/integration.rst)).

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
