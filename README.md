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

![Routed layout of run 16 (release 1.4, f25b19d): macros by role, pin groups on their edges, signal routing in grey, supplies off](runs/chan_routed.png)

Release 1.4 (commit `f25b19d`, tag `v1.4`, local) is the release to hand
off. `signoff run signoff/chan.toml --release` on run 16's database, a
`make signoff` from an empty build folder at that commit, printed SIGNOFF
PASS in func, mbist and shift, and every own check passed but one target,
which stays open: the starting utilization is 54.4% on the frozen outline
against 54% (signoff/pending). The specification counts a block as signed
off when the sign-off command passes and the own checks pass too, so
release 1.4 is handed off with that item open. Release 1.4 adds the level
pointers of the split schedule, so that every frame leaves at most 4,096 +
256 cycles after its own last sample whether the input stops or goes on;
releases 1.1 to 1.3 keep a frame in the block until about 100 further
samples arrive (review row DR-15). It is one design laid out anew from
`rtl/`, which holds the symmetric requantizer of releases 1.2 and 1.3 too.

## Targets

Figures are release 1.4's, from `signoff run signoff/chan.toml --release`
on run 16's database (commit `f25b19d`,
[runs/r13_release14.rst](runs/r13_release14.rst)); run 16's own sign-off and
run 15's, a clean run of the same RTL, gave the same figures. Hold cells, the
SLVT share, scan, the four-state run, the branch-state latency and the own
IR check come from the own checks of `make signoff` in run 16. Release 1.3's
figures are in [runs/r12_release13.rst](runs/r12_release13.rst), and the
table of runs is [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, func and mbist | 941 ps at SS, 5% OCV, extracted | setup WNS +54.5 ps at SS (an engine-A butterfly register), +314.0 TT, +348.0 FF; hold +23.0 SS, +15.6 TT, +11.0 FF; TNS 0 | met |
| Shift mode | 100 MHz | setup +101.5 ps at SS, hold +11.0 ps at FF, TNS 0 | met |
| Hold margin after routing | the flow's 10 ps, for flat timing at the chip level | +11.0 ps at FF in every mode (a scheduler table register's scan input) | met |
| Outline | L, W = 2H, notch 30% of W by 45% of H, at 54% | die 245.16 x 122.58 um (W = 2H, 30,051.7 um2, goal at most 30,060), notch 73.548 x 55.62 um (30.0% x 45.4%), unchanged since the freeze | met |
| Starting utilization | 54% | 54.4% of the frozen L core (54.8% one rail pair lower); 53.9% at the freeze, where it fixed the outline | open |
| Size | about 50,000 cells placed | 49,596 placed (sign-off's count), 46,098 at synthesis | met |
| Macros | 16 to 22 (18 at 15 taps) | 18 | met |
| SLVT share | at most 35% of cells | 0.3% (160 of 49,058, own check) | met |
| Static IR drop | at most 2.5% per rail | signoff (kit Liberty plus 2.0 mW a 256x64, 1.2 mW a 1R1W): 1.71% (12.0 mV) on the worst rail; own check at the specified powers alone: VDD 1.03%, VSS 1.11% | met |
| Throughput | one bin per cycle (goal 0.999) | 1.0000 bins per cycle (`test=workload`) | met |
| Frame latency | the last bin of every frame at most 4,096 + 256 cycles after that frame's last sample | 4,269 to 4,279 cycles with the input stopped after frames 0 to 2 or going on at lower rates (`test=stop`, `test=rate`); both fail on the schedule without level pointers (`make eco-bench-unmended-fail`, in CI) | met |
| MBIST | every macro, at most 12,000 cycles, on the final netlist | 5,365 cycles; every MBIST run passes on the final netlist | met |
| Branch state read to write-back | at most 7 cycles | 2 cycles over 4 seeds, with a core reset and a BIST run in mid-traffic | met |
| Scan | at most 16 chains within 10%, every flop but synchronizers | 16 chains of 660 to 661 flops, ordered by clock group, 10,569 of 10,569 scan flops, a 1,386-cycle pattern shifts through all (own checks on the final database) | met |
| Scan-out ports | a buffer on every port | a buffer beside each of the 16 ports; sign-off finds 0 ports without a buffer | met |
| Known outputs after reset | no output unknown after reset (Icarus, four-state) | every output known from the 4th edge after reset on run 16's synthesized netlist | met |
| Routing, DRC, LVS | M1 to M7, no violation | 0 router violations, 0 DRC on 65 of 325 windows, 0 opens or shorts | met |
| Bench, coverage, mutants | all runs pass; 90%; 85% and 70% | 12 of 12 runs on the patched copy; 100% lines, 99.8% branches; mutants 86.7% (26 of 30) and 80% (16 of 20) | met |
| Gate simulation | every run on the synthesized and final netlists | 24 of 24 | met |
| Symmetric requantizer | -128 never leaves the requantizer, a clip to -127 sets STATUS[1] | `test=symmetric` passes; it fails on release 1.1's requantizer RTL (`make eco-bench-frozen-fail`, in CI) | met |
| Hold cells (own target) | at most 2,000 in all stages | 671 (566 tree, 10 global route, 95 post-route; 563 scan SI, 40 macro input, 52 flop D, 16 mixed), all HB4xp67 but one BUFx2 | met |
| Cell area (own target) | at most 8,000 um2 | 7,887.3 um2 | met |
| Logic and clock power (own target) | clock + sequential + combinational at most 25.0 mW at TT on `test=workload` | 5.17 + 11.74 + 7.19 = 24.09 mW | met |
| Setup at SS (own target) | at least release 1.2's +26.0 ps in every mode | +54.5 ps func and mbist, +101.5 ps shift | met |
| Power | reported | 134.6 mW at TT on `test=workload`, of which the macros' 110.5 mW are the kit's fake Liberty figure plus the specified 28.0 mW ([doc/power.rst](doc/power.rst)) | estimate |
| Sign-off | SIGNOFF PASS in func, mbist, shift | release 1.4: SIGNOFF PASS chan, 29 passed (`--release`); run 16: the same | met |

## Release 1.4

Release 1.4 changes the RTL after the freeze, for a failing test: levels 2
to 4 of the split schedule each walk the slot table with a pointer that
runs ahead of the input ticks, one slot a cycle, to visits whose operands
have landed (plan section 3.4). The bench's tests stop and rate
(`eco/04_drain_bench.patch`) hold every frame to the bound; on the
tick-only schedule they fail (`make eco-bench-unmended-fail`, in CI). With
the pointers in `rtl/` the locked bench of the old base configuration
could not see the design (mutants 80%), so the requantizer change is
applied in `rtl/` too and `signoff/chan.toml` signs off the patched source
copy (review rows LP-1 to LP-3). CI also builds the chains stage and runs
`check-chains` and its forked-chain input.

Runs 13 to 16 are in [runs/r13_release14.rst](runs/r13_release14.rst).
Run 15, `make signoff` from an empty build folder at `d945b0b`, passed
every check but the record, which held run 14's figures (run 14 had the RTL
before the pointers' reset term, `b299c67`); its figures were recorded at
`f25b19d`. Run 16, `make signoff` from an empty build folder at `f25b19d`
in a clean clone with an empty HOME (23:16 to 00:16 UTC), built the same
6_final.odb byte for byte and printed

    SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    sign-off exit 0, own checks exit 0, recovery report exit 0

and `signoff run signoff/chan.toml --release` on it printed the same
SIGNOFF PASS line. `make views` wrote the hand-off views from run 16's
database, `make check-timing-model` found every group of the func, mbist
and shift models within 1 ps of the block's timing at SS and FF, and `make
check-timing-model-fail` failed on its changed arc, as it must. The
integration notes give the views, the models' tree paths and the port
registers' latency (doc/integration.rst, sections 1.1, 1.2 and 1.5).

Open items and known weaknesses:

- The starting utilization is 54.4% on the frozen outline against 54%
  (signoff/pending, row utilization). The pointers and the requantizer
  change added 119 um2 to the 13,573.2 um2 that fixed the outline at the
  freeze, and another rail pair would take the die over the locked limit of
  30,060 um2.
- The corner-turn margin with the level pointers rests on the schedule
  model's cases and the bench, not on a proof (review row LP-3); the
  pointers' guard of the FIFOs binds in the model but no case needed it.
- Eight mutants survive sign-off's sample (26 of 30 and 16 of 20 caught).
  Each is judged invisible at the ports by reasoning from the RTL and the
  mutated netlist, not by proof: two in the scheduler (review row LP-2) and
  six in the corner turn's fill counter, the BIST controller, read enables
  and an engine's reset writes (review row LP-4). A copy with the fill
  counter mutant passed all twelve bench runs. A weakness of the locked
  bench: after a core reset it forbids bins for 512 cycles only, so a fill
  counter that kept a stale count would be caught only when that count is
  about 256 or more.
- Hold at FF is +11.0 ps, just over the 10 ps goal; the timing models have
  not been used at a top and the typical models are not checked; the
  router's first pass leaves about 10,000 markers (9,600 in run 16); the
  lockup latches' hold margin is only what sign-off times; the DRC deck ran
  on 65 of the die's 325 windows; LVS traces metal to pins only; power and
  IR figures rest on the kit's fake macro views; the tags are local.
- CI: a clean clone of `cf82a09` with an empty HOME passed `.ci/run` in 6.9
  minutes (CI EXIT 0); the commits after it change only doc/ and this file.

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
split schedule (commits `9b6e86c`, `404dfec`, `a7205be`, `49f3b61`,
`b307df9` and `b299c67`, after the failing tests stop and rate) and the symmetric requantizer of release 1.2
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
