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

![Routed layout of run 14 (release 1.4 candidate, b307df9): macros by role, pin groups on their edges, signal routing in grey, supplies off](runs/chan_routed.png)

Release 1.3 (commit `db9b115`, tag `v1.3`, local) is **signed off** and
stays the release to hand off; its figures are in the table of targets
below. Main holds release 1.4, which is built but **not signed off**. It adds
the level pointers of the split schedule, so that every frame leaves at most
4,096 + 256 cycles after its own last sample whether the input stops or goes
on (releases 1.1 to 1.3 keep a frame until about 100 further samples arrive,
review row DR-15), and it is one design laid out anew from `rtl/`, which now
holds the symmetric requantizer too. Run 14, one `make signoff` from an empty
build folder at `b307df9`, passed every sign-off check but `record` (figures
against run 13's), and every own check but the four-state reset run; both
misses are in the section "Release 1.4" below. Main's RTL adds one term
after run 14 that makes the four-state run pass, and has not been laid out
since. signoff/pending lists the starting utilization (54.3% on the frozen
outline) as open.

## Targets

Figures are release 1.3's, the release to hand off, which a checkout of
`db9b115` rebuilds (main builds release 1.4, section "Release 1.4"). They
come from `signoff run signoff/chan_eco.toml --release` on run 12's ECO
database (commit `db9b115`,
[runs/r12_release13.rst](runs/r12_release13.rst)); run 12's own sign-off of
the same database gave the same figures. Hold cells and the SLVT share come
from the project's own report and check on that database. Release 1.2's
figures are in [runs/r10_requant_eco.rst](runs/r10_requant_eco.rst), and the
table of runs is [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, func and mbist | 941 ps at SS, 5% OCV, extracted | setup WNS +29.8 ps at SS (the requantizer's status flop), +301.7 TT, +340.7 FF; hold +27.1 SS, +16.9 TT, +10.3 FF; TNS 0 | met |
| Shift mode | 100 MHz | setup +130.2 ps at SS, hold +10.3 ps at FF, TNS 0 | met |
| Hold margin after routing | the flow's 10 ps, for flat timing at the chip level | +10.3 ps at FF in every mode (a requantizer tag register) | met |
| Outline | L, W = 2H, notch 30% of W by 45% of H, at 54% | die 245.16 x 122.58 um (W = 2H, 30,051.7 um2, goal at most 30,060), notch 73.548 x 55.62 um (30.0% x 45.4%), unchanged | met |
| Starting utilization | 54% | 53.9% of the L core (54.4% one rail pair lower) | met |
| Size | about 50,000 cells placed | 48,177 placed (sign-off's count; release 1.2: 52,741), 44,600 at synthesis of the patched RTL | met |
| Macros | 16 to 22 (18 at 15 taps) | 18 | met |
| SLVT share | at most 35% of cells | 0.3% (166 of 47,639, own check) | met |
| Static IR drop | at most 2.5% per rail | signoff (kit Liberty plus 2.0 mW a 256x64, 1.2 mW a 1R1W): 1.92% (13.5 mV) on the worst rail; own check at the specified powers alone: VDD 1.47%, VSS 1.69% | met |
| Throughput | one bin per cycle (goal 0.999) | 1.0000 bins per cycle (`test=workload`) | met |
| MBIST | every macro, at most 12,000 cycles, on the final netlist | 5,365 cycles; every MBIST run passes on the final netlist | met |
| Branch state read to write-back | at most 7 cycles | 2 cycles over 4 seeds of the patched RTL, with a core reset and a BIST run in mid-traffic | met |
| Scan | at most 16 chains within 10%, every flop but synchronizers | 16 chains of 646 to 647 flops, ordered by clock group, 10,337 of 10,337 scan flops, a 1,358-cycle pattern shifts through all (own checks on the final database) | met |
| Scan-out ports | a buffer on every port | a buffer beside each of the 16 ports; sign-off finds 0 ports without a buffer | met |
| Known outputs after reset | no output unknown after reset (Icarus, four-state) | every output known from the 4th edge after reset on the patched copy's synthesized netlist | met |
| Routing, DRC, LVS | M1 to M7, no violation | 0 router violations, 0 DRC on 65 of 325 windows, 0 opens or shorts | met |
| Bench, coverage, mutants | all runs pass; 90%; 85% and 70% | 12 of 12 runs on the patched copy; 100% lines, 99.7% branches; mutants 90% (27 of 30) and 85% (17 of 20) | met |
| Gate simulation | every run on the synthesized and final netlists | 24 of 24 | met |
| Symmetric requantizer | -128 never leaves the requantizer, a clip to -127 sets STATUS[1] | `test=symmetric` passes on the patched RTL and the ECO's netlist; it fails on release 1.1's RTL (`make eco-bench-frozen-fail`, in CI) | met |
| ECO size (own targets) | cells added at most 20, removed 0, moved 0, resized at most 20, nets rerouted at most 100 | 20 added, 0 removed, 0 moved, 0 resized, 66 nets rerouted | met |
| Frozen start | ports, pins, pin order, outline, clock tree and placement of the release 1.3 base | unchanged (sign-off's frozen check) | met |
| Hold cells (own target) | at most 2,000 in all stages | 918 (746 tree, 33 global route, 139 post-route; 746 scan SI, 88 macro input, 57 flop D, 27 mixed), all HB4xp67 (release 1.2: 4,635) | met |
| Cell area (own target) | at most 8,000 um2 | 7,586.5 um2 (release 1.2: 8,233.2) | met |
| Logic and clock power (own target) | clock + sequential + combinational at most 25.0 mW at TT on `test=workload` | 5.07 + 11.40 + 7.37 = 23.85 mW (release 1.2: 27.65) | met |
| Setup at SS (own target) | at least release 1.2's +26.0 ps in every mode | +29.8 ps func and mbist, +130.2 ps shift | met |
| Power | reported | 134.4 mW at TT on `test=workload`, of which the macros' 110.6 mW are the kit's fake Liberty figure plus the specified 28.0 mW ([doc/power.rst](doc/power.rst)) | estimate |
| Sign-off | SIGNOFF PASS in func, mbist, shift | release 1.3: SIGNOFF PASS chan_eco, 30 passed (`--release`); run 12: SIGNOFF PASS chan_eco, 30 passed, and SIGNOFF PASS chan (base), 29 passed | met |

## Release 1.4 (not signed off)

Release 1.4 changes the RTL after the freeze, for a failing test
(runs/r13_release14.rst): levels 2 to 4 of the split schedule each walk the
slot table with a pointer that runs ahead of the input ticks, one slot a
cycle, to visits whose operands have landed (plan section 3.4). The bench's
tests stop and rate (`eco/04_drain_bench.patch`) hold every frame to the
bound; on the tick-only schedule they fail (`make eco-bench-unmended-fail`,
in CI). With the pointers in `rtl/` the locked bench of the old base
configuration could not see the design (mutants 80%), so the requantizer
change is applied in `rtl/` too and `signoff/chan.toml` signs off the
patched source copy (review rows LP-1 to LP-3). CI now also builds the
chains stage and runs `check-chains` and its forked-chain input.

Run 14, `make signoff` from an empty build folder at `b307df9` in a clone
with the shared lock beside it and an empty HOME (19:48 to 20:58 UTC),
printed

    SIGNOFF FAIL chan (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    sign-off exit 1, own checks exit 2, recovery report exit 0

The record item compared run 14 with run 13's figures, recorded before it:
cell area 7,658.3 against 7,937.6 um2, setup +99.0 against +76.3 ps, wire
289,950 against 302,820 um, each outside the tolerance (run 13 had another
RTL, section 3 of the record). runs/signoff.csv now holds run 14's figures
(commit `2cf9611`), and `signoff run signoff/chan.toml` on run 14's database
at that commit printed `SIGNOFF PASS chan: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`. That is a second sign-off of the
same database, not a clean run; a clean `make signoff` at a commit with run
14's record has not been made. Of the own checks, the four-state reset
run on run 14's synthesized netlist failed: bin_valid, bin_re, bin_im and
bin_chan are unknown from cycle 223. Run 13's netlist passed that run. A
monitor found the level-4 pointer's ahead counter still unknown in the clear
pass; sign-off's equivalence proves the netlist equal to the RTL, whose
reset clears it, so it reads as four-state pessimism of the synthesized
logic. Commit `b299c67` holds the pointers while the unit's own reset
register is set, a term that changes no register (every one is reset in
those cycles); the synthesized netlist of that RTL passes the four-state run
("every output known from the 4th edge after reset"), as CI checks, but it
has not been laid out. The floorplan check reports the starting utilization
(54.3%) as open. Every other own check passed and each bad
input failed as it must.

The following table gives run 14's figures (its own sign-off's, power at TT
on `test=workload`) against release 1.3's.

| Figure | Release 1.3 (run 12) | Run 14 | Target |
|---|---|---|---|
| Setup at SS, func and mbist / shift | +29.8 / +130.2 ps | +99.0 / +144.5 ps | >= +26.0 (own) |
| Setup at TT / FF | +301.7 / +340.7 ps | +297.7 / +336.7 ps | met |
| Hold at SS / TT / FF, every mode | +27.1 / +16.9 / +10.3 ps | +30.7 / +17.5 / +10.7 ps | >= +10 at FF (own) |
| Placed cells, cell area | 48,177, 7,586.5 um2 | 48,313, 7,658.3 um2 | area <= 8,000 (own) |
| Hold cells | 918 | 655 (555 tree, 20 global route, 80 post-route) | <= 2,000 (own) |
| Clock + sequential + combinational power | 23.85 mW | 5.24 + 11.73 + 7.13 = 24.09 mW | <= 25.0 (own) |
| Power | 134.41 mW | 134.65 mW | estimate |
| IR drop (sign-off) | 1.92% | 1.71% (12.0 mV) | <= 2.5% |
| SLVT share | 0.3% | 0.3% (143 of 47,775) | <= 35% |
| Wire | 295,251 um | 289,948 um | - |
| Scan | 16 chains of 646 to 647, 10,337 flops | 16 chains of 660 to 661, 10,569 flops | within 10% |
| Starting utilization | 53.9% | 54.3% (frozen outline) | 54%: open |
| Mutants on the patched copy | 27 of 30, 17 of 20 | 26 of 30, 16 of 20 | 85%, 70% |
| Stop and rate: last bin after the frame's last sample | frame never leaves / up to 4,595 cycles | 4,269 to 4,279 cycles | <= 4,352 |

Not done for release 1.4: a clean `make signoff` that passes the record, the
hand-off views (`make views`) and the timing-model check of the new layout,
the integration notes' latency tables for it, a layout of main's RTL, and a
tag. The ECO's scripts
and patches of releases 1.2 and 1.3 are kept in `eco/requant/` and run at
`6d0b1fe` and `db9b115`.

Open items and known weaknesses (release 1.4 unless said):

- No clean `make signoff` of main's RTL with a matching record, no `signoff
  run --release` (the pending row keeps it open), no views and no timing-model check of
  the new layout; release 1.3 stays the hand-off.
- Main's RTL differs from run 14's by the reset term of the pointers' run
  condition, which makes the four-state reset run pass on its synthesized
  netlist (it failed on run 14's); the layout of main's RTL is not built.
- The starting utilization is 54.3% on the frozen outline against 54%
  (signoff/pending, row utilization); the locked die-area limit leaves no
  room for another rail pair.
- The corner-turn margin with the level pointers rests on the schedule
  model's cases and the bench, not on a proof (review row LP-3); the
  pointers' guard of the FIFOs binds in the model but no case needed it.
- Two surviving mutants in the scheduler are judged equivalent by reasoning
  (review row LP-2).
- Carried over: hold at FF is +10.7 ps, just over the 10 ps goal; the timing
  models have not been used at a top and the typical models are not
  checked; the router's first pass leaves about 10,000 markers (M2 pin
  access); the lockup latches' hold margin is only what sign-off times; the
  DRC deck ran on 65 of the die's 325 windows; LVS traces metal to pins
  only; power and IR figures rest on the kit's fake macro views; the tags
  are local.
- A clean clone of `d6804d7` with an empty HOME passed `.ci/run` in 7.5
  minutes (earlier clean runs of `0e8fef3`, `49f3b61`, `5e6e008` and
  `e4c075d` failed, each on a check that a later commit mended:
  the latency check's drain, the utilization row, the four-state run and
  the unmended patch).

## Earlier releases

Each earlier release stays signed off and is rebuilt from a checkout of the
commit that the following table names, with that commit's `make signoff`
and configuration. Their records are in runs/.

| Release | Commit (tag, local) | Built by | Sign-off | Record |
|---|---|---|---|---|
| 1.3 | `db9b115` (`v1.3`) | run 12: the base from RTL `ebc6386`, then the requantizer ECO on it (`eco/requant_*.tcl` at that commit) | SIGNOFF PASS chan_eco, 30 passed (`--release`), and chan (base), 29 passed | [runs/r12_release13.rst](runs/r12_release13.rst) |
| 1.2 | `6d0b1fe` (`v1.2`) | run 10: release 1.1, then the requantizer ECO on it | SIGNOFF PASS chan_eco, 30 passed (`--release`) | [runs/r10_requant_eco.rst](runs/r10_requant_eco.rst) |
| 1.1 | `fcdb4f2` (`v1.1`), rebuilt byte for byte at `6d0b1fe` | run 09 | SIGNOFF PASS chan, 28 passed (`--release`) | [runs/r09_regfile_grid_and_routed_hold.rst](runs/r09_regfile_grid_and_routed_hold.rst) |

Releases 1.2 and 1.3 make the symmetric requantizer as an ECO: 20 cells in
the requantizer's output register cones of the frozen database (plan
section 13). Its patches, scripts and configuration are kept in
`eco/requant/` and run at those commits; release 1.4 has the change in its
RTL and needs no ECO. Release 1.3 recovered hold cells and clock power in
the flow (plan section 14): 918 hold cells, 7,586.5 um2 of cells and 23.85 mW
of clock, sequential and combinational power, against 4,635, 8,233.2 and
27.65 in release 1.2. Releases 1.1 to 1.3 keep a frame in the block until
about 100 further samples arrive (review row DR-15).

## RTL freeze

The RTL was frozen at commit `ebc6386` after run 07, and the die is derived
from that freeze: W = 2H exactly, a notch of at least 0.30 W by 0.45 H
snapped outward, and H the smallest whole number of rail pairs at which the
L core is filled to at most 54%. That gives a die of 245.16 x 122.58 um,
polygon (0, 0), (0, 122.58), (245.16, 122.58), (245.16, 55.62), (171.612,
55.62), (171.612, 0) um, with a core of 243.00 x 120.42 um at (1.08, 1.08)
um and a notch of 73.548 x 55.62 um (53.9% at the freeze). The derivation is
in doc/plan.rst 12.2 and 12.3, and the outline stays the frozen one. A later
RTL change needs a reason from a report, a review or a failing test, named
in its commit. Release 1.4 changes `rtl/` twice: the level pointers of the
split schedule (commits `9b6e86c`, `404dfec`, `a7205be`, `49f3b61`, after the
failing tests stop and rate) and the symmetric requantizer of release 1.2
applied in place (`6cb2c72`).

## Building and testing

The project needs the machine's `signoff` command, OpenROAD, Yosys (with
read_slang), Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy. The
test command is

    make ci

which runs, side by side, the model's self-tests (the level-pointer model
among them), checks that the committed slot package is what
`model/sched_table.py` writes, builds the patched source copy and runs
`signoff run --only lock,design,bench,coverage,mutants` on it, the flow
through placement with its checks (constraints, macros, supplies,
`scripts/check_floorplan.tcl` and its bad macro and bad outline inputs), the
chains stage with the same script on the stitched database (chain count,
balance and coverage) and its forked chain input, the four-state reset
check, the branch-state latency check (each with its bad input), `signoff
run --early` on the placed database, the ER-1 mean test on release 1.1's
requantizer model, `test=symmetric` on release 1.1's requantizer RTL and
the stop and rate tests on the split schedule without level pointers, each
of which must fail. `.ci/run` installs what is missing and calls it.

    make signoff

builds the block from a clean checkout to GDS (synthesis, floorplan, scan,
placement, chains, clock trees with the scan order by clock, global and
detailed routing, hold repair on the routed database, fill, GDS), then signs
it off: routed picture, `signoff run signoff/chan.toml` in all three modes
on the patched source copy and the final database, `make own-checks` and
`make recovery-report`. The bench's tests after the lock (the symmetric
requantizer, stop and rate) are patches in eco/ that make a copy of the
sources in build/eco/src, whose RTL is rtl/ unchanged. The stages and checks
are described in [doc/integration.rst](doc/integration.rst).

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; `chan_sched_pkg.sv` is generated |
| sim/ | simulation models of the three macro types |
| model/ | bit-exact reference model, slot-table generator and their self-tests |
| tb/, tests/ | self-checking testbench, case generator and cases |
| constraints/ | SDC by mode, clock and interface |
| flow/, scripts/ | Tcl flow library, block files, stages and own checks |
| eco/ | the bench patches and the source-copy script; eco/requant/ keeps the requantizer ECO of releases 1.2 and 1.3, eco/unmended/ the schedule without level pointers for a failing check |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | plan, interface, design review, integration notes, scan and MBIST, SRAM power estimates |
| runs/ | table of runs, run records, layout pictures |
