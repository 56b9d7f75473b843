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

![Routed layout of release 1.3 (run 12, the ECO's database): macros by role, pin groups on their edges, signal routing in grey, supplies off](runs/chan_eco_routed.png)

Release 1.3 is **signed off** and is the release to hand off. It is commit
`db9b115`, where run 12 ran: one `make signoff` from an empty build folder,
in a clone with the shared lock beside it and an empty HOME, on an otherwise
idle 15-core machine, printed SIGNOFF PASS for `signoff/chan.toml` (the
release 1.3 base) and `signoff/chan_eco.toml` (the requantizer ECO on that
base) in the func, mbist and shift modes, with every own check passing on
both databases, and `signoff run signoff/chan_eco.toml --release` on the
ECO's database printed SIGNOFF PASS chan_eco, 30 passed (section
"Release 1.3" below). Release 1.3 keeps the RTL frozen at `ebc6386` and the requantizer
ECO of release 1.2, and recovers hold cells and clock power in the flow:
918 hold cells (release 1.2: 4,635), 7,586.5 um2 of cells (8,233.2) and
23.85 mW of clock, sequential and combinational power (27.65).

Releases 1.1 and 1.2 stay signed off; they are built from a checkout of
commit `6d0b1fe`, whose flow main no longer has. At `db9b115`, release
1.3's database is the requantizer ECO's, `build/eco/flow/6_final.odb`,
made on the release 1.3 base `build/flow/6_final.odb`, which is signed off
too. The only functional change since release 1.1 is the requantizer's
symmetric range: its 8-bit I and Q never take -128, and a value that rounds
to -128 or below leaves as -127 and sets STATUS[1].

## Targets

Figures are release 1.3's, from `signoff run signoff/chan_eco.toml
--release` on run 12's ECO database (commit `db9b115`,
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

## Release 1.3

Release 1.3 is commit `db9b115` (tag `v1.3`, local), where run 12 ran
([runs/r12_release13.rst](runs/r12_release13.rst)). It keeps the RTL frozen
at `ebc6386` and the requantizer ECO, and changes the flow from the scan
order to the post-route hold stage (plan section 14, review rows RR-1 to
RR-8 in doc/design_review.rst section 7, records
[runs/r11_recovery.rst](runs/r11_recovery.rst) and run 12's). Run 12, one
`make signoff` from an empty build folder at `db9b115` in a clone with the
shared lock beside it and an empty HOME, on an otherwise idle 15-core
machine (8 threads a stage, 12 for both detailed routings), took 95.6
minutes and printed

    SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    sign-off exit 0, own checks exit 0, recovery report exit 0
    SIGNOFF PASS chan_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ECO sign-off exit 0, own checks exit 0
    base exit 0, ECO exit 0

with the lock passing in both and each own check's bad input failing as it
must. `signoff run signoff/chan_eco.toml --release` on run 12's ECO
database, in the same clone, printed

    SIGNOFF PASS chan_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Changes from release 1.2 (commit `6d0b1fe`), all in the flow:

- the tree stage orders each scan chain again by the clock tree's gates and
  leaf nets, keeping its flops, ends, lockup latches and ring section
  (`flow/stages/scan_order.tcl`): links between clock groups fell from 4,487
  to 806;
- both clock trees use BUFx12 throughout, leaf clusters take up to 30 flops
  within 60 um, and leaves whose far flops are slow are split;
- each macro's clock buffer hangs one level above the nearest leaf, so the
  macros capture before the registers that drive them (RR-2);
- every hold stage takes HB4xp67, the kit's delay cell with the most delay
  per area, and the margins are unchanged;
- the post-route hold stage and the flow's timing reports read the routed
  SPEF before the constraints, as sign-off does, so that the ports' input
  delays count from the same reference register (`at_mean_arrival`); run
  11, without this, read +5.2 ps of hold at FF in sign-off;
- M1 to M3 keep 0.216 um clear of the notch; the ECO's new cells are SLVT
  and its swaps stop at 27 ps (none was needed in run 12).

The release 1.3 base is the new frozen design: `signoff/chan.toml` signs it
off and the [frozen] table of `signoff/chan_eco.toml` names its final
database as the ECO's start. `make recovery-report` (part of `make signoff`)
counts hold cells by stage and endpoint class and reports the clock
network; it is a measurement, not a check. The job's targets are goals in
both configurations. Figures of the ECO's database (sign-off's, power at TT
on `test=workload`) against release 1.2:

| Target (the job's own) | Release 1.2 | Release 1.3 (run 12) | Status |
|---|---|---|---|
| Hold cells, all stages, at most 2,000 (own report) | 4,635 | 918 (746 scan SI, 88 macro input, 57 flop D, 27 mixed) | met |
| Cell area at most 8,000 um2 | 8,233.2 | 7,586.5 (48,177 placed cells) | met |
| Clock + sequential + combinational power at most 25.0 mW | 8.74 + 11.42 + 7.49 = 27.65 | 5.07 + 11.40 + 7.37 = 23.85 (total 134.41 mW) | met |
| Setup WNS at SS at least +26.0 ps, every mode | +26.0 | +29.8 func and mbist, +130.2 shift (base +90.2) | met |
| Hold at FF at least +10 ps routed, every mode | +10.5 | +10.3 (base +10.5) | met |
| SLVT share within 35% | 0.7% | 0.3% (166 of 47,639 cells, own check) | met |
| ECO: added 20, removed 0, moved 0, resized 20, rerouted 100 at most | 20, 0, 0, 15, 71 | 20, 0, 0, 0, 66 | met |
| Clock buffers | 700 BUFx24, 645 BUFx12, 704 dummy loads | 944 BUFx12, 257 dummy loads | - |
| Wire length | 292,454 um | 295,251 um | - |

The views of release 1.3 come from the ECO's database:

    make signoff                  # the release 1.3 base, then the ECO, each signed off
    make eco-views                # hand-off views in build/eco/flow/views
    make eco-check-timing-model eco-check-timing-model-fail

`make eco-views` ran on run 12's ECO database and wrote the abstract
chan.lef (the L as built, 116 signal pins, VDD and VSS on M8 and M9), the
netlist chan.v (48,195 instances without physical-only cells), SPEF at the
slow, typical and fast corners (one extraction, since the kit has one rule
set), the SDC of each mode, Liberty models of func and shift at each corner
(one corner a session) with an early twin for hold, and the scan chain
listing (16 chains as ordered after the tree, 10,337 scan flops, 2 lockup
latches). `make eco-check-timing-model` found every group of every mode
within 1 ps at SS and FF (49 lines, all PASS), and
`make eco-check-timing-model-fail` failed on its shortened smp_ hold arc as
it must. The GDS is build/eco/flow/6_final.gds, where the kit's fake SRAMs
are empty cells. The interface is [doc/interface.rst](doc/interface.rst),
the integration notes are [doc/integration.rst](doc/integration.rst)
(section 1.4 for release 1.3, and section 1.2's clock latency tables are
release 1.3's), scan and MBIST are [doc/test.rst](doc/test.rst), and the
SRAM power estimates are [doc/power.rst](doc/power.rst).

Open items and known weaknesses:

- Hold at FF is +10.3 ps, 0.3 ps over the goal: the post-route stage
  repairs to its 10 ps target and no more, and the ECO adds no hold repair
  of its own (its path ends are 0.1 ps worse than the base's).
- The ECO's own scripts (`eco/requant_*.tcl`) still read the constraints
  before the SPEF, so their stage-4 slack reports may count port delays
  from another reference register than sign-off; the stage-4 path has no
  port on it, and sign-off's figure (+29.8 ps) equals the ECO report's.
- CI holds the chains to the scan targets only as the chains stage
  stitches them (`make check-chains`, and `make check-chains-fail` on a
  forked chain). The order after the tree is checked by `make signoff`'s
  own checks (check-final, check-scan) on both final databases (RR-5).
- Carried over from release 1.2: the bench cannot see a status pulse in the
  reset cycle itself (ER-3); the four-state reset run is on the patched
  copy's synthesized netlist, not the final one; the ECO's detailed routing
  runs over the whole die; the timing models match the block's own timing
  but have not been used at a top level, and the typical models are not
  checked; the router's first pass leaves about 10,000 markers (M2 pin
  access); the lockup latches' hold margin is only what sign-off times; the
  DRC deck ran on 65 of the die's 325 windows and its stock-class markers
  are not judged; LVS traces metal to pins only, since the kit has no LVS
  deck; the power and IR figures rest on the kit's fake macro views.
- CI runs the flow through the chains stage only, so none of release
  1.3's flow changes after it are part of CI; a clean clone of `c51596d`
  (the release 1.3 declaration) with an empty HOME passed `.ci/run` in 7.7
  minutes.
- The tags v1.1, v1.2 and v1.3 are local to the project's checkout.

## Release 1.2

Release 1.2 is commit `6d0b1fe` (tag `v1.2`, local), where run 10 ran.
It stays signed off; release 1.3 takes its place for hand-off.
Commits up to `b1ec9a2` changed only the README, the run records, the
pictures and the documents; from `7985ee1` on, main changes the flow for
release 1.3, so release 1.2 is rebuilt from a checkout of `6d0b1fe`. Run 10's `make signoff` (95.9 minutes, 8 threads a stage and
12 for both detailed routings, on an otherwise idle 15-core machine) printed

    SIGNOFF PASS chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chan_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    release 1.1 exit 0, ECO exit 0

(lock is not applicable in a checkout without the shared lock beside it;
in the project's own checkout `signoff run --only lock` passes for both).
`signoff run signoff/chan_eco.toml --release` on run 10's ECO database, run
in the project's checkout at `6d0b1fe` with only documents changed, printed

    SIGNOFF PASS chan_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Changes from release 1.1 (commit `fcdb4f2`):

- The requantizer's range is -127 to +127 (plan section 4, interface
  sections 3 and 5). A clip at -128 sets STATUS[1]. Release 1.1 keeps -128
  to +127 and stays buildable and signed off.
- The change is an ECO on release 1.1's final, filled database
  (doc/design_review.rst section 6, ER-1 to ER-10): the RTL, model and bench
  patches in eco/ make a patched copy of the sources; the edit (20 cells in
  the requantizer's output register cones) is proved with `signoff run
  --only equiv` before placement, placed into fill windows with every other
  cell locked, routed incrementally, and 15 cells of release 1.1 on the
  stage-4 path take a faster threshold flavour. The stage-4 path's setup
  slack at SS went from +144.6 ps to +10.0 ps after routing and +26.0 ps
  after the swaps, so the block's WNS at SS is +26.0 ps (release 1.1:
  +84.1 ps).
- `signoff/chan_eco.toml` holds release 1.1's limits, a [frozen] table with
  release 1.1's database as start, and the ECO's goals.
- `make ci` runs its checks side by side and adds the ECO's model, bench and
  frozen-RTL checks. A clean clone of `02d197e` (the ECO's scripts and
  checks; later commits added figures and documents) with an empty HOME
  passed `.ci/run` in 10.7 minutes, and a clean clone of `df046a8` (the
  release 1.2 declaration) in 7.8 minutes, against 25.5 for release 1.1's
  serial CI.

The views of release 1.2 come from the ECO's database:

    make signoff                  # release 1.1, then the ECO, each signed off
    make eco-views                # hand-off views in build/eco/flow/views
    make eco-check-timing-model eco-check-timing-model-fail

`make eco-views` ran on run 10's ECO database and wrote the abstract
chan.lef (the L as built, 116 signal pins, VDD and VSS on M8 and M9), the
netlist chan.v (52,759 instances without physical-only cells), SPEF at the
slow, typical and fast corners (one extraction, since the kit has one rule
set), the SDC of each mode, Liberty models of func and shift at each corner
(one corner a session) with an early twin for hold, and the scan chain
listing. `make eco-check-timing-model` found every group of every mode within
1 ps at SS and FF, and its bad case failed as it must. The GDS is build/eco/flow/6_final.gds, where the kit's fake
SRAMs are empty cells. The interface is [doc/interface.rst](doc/interface.rst),
integration notes are [doc/integration.rst](doc/integration.rst) (section
1.3 for release 1.2), scan and MBIST are [doc/test.rst](doc/test.rst), and
the SRAM power estimates are [doc/power.rst](doc/power.rst).

Open items and known weaknesses:

- The ECO costs the block 58 ps of setup margin at SS: the requantizer's
  status flop is now the worst endpoint (+26.0 ps), which the threshold
  swaps hold at the stage's target of 20 ps with 6 ps to spare.
- The bench cannot see a status pulse in the reset cycle itself, because
  STATUS is reset in the same cycles; equivalence is the only cover of that
  cycle (ER-3). The bench's "same cycle" split saturation is very likely but
  not shown at the ports.
- The four-state reset run was made on the patched copy's synthesized
  netlist, not on the ECO's final netlist, where the scan_out ports show
  chain flops without reset and stay unknown.
- The [frozen] table has no exception: sign-off's placement keep leaves fill
  out, so the 22 removed fill cells are named only in the ECO's report
  (listed under except, they failed as names that match no change).
- The ECO's detailed routing runs over the whole die (14 minutes).
- The timing models match the block's own timing; they have not been used
  at a top level or compared with flat top-level timing, and the typical
  models are not checked.
- The router's first pass still leaves about 10,000 markers, most of them
  pin access on M2 in the dense logic.
- The lockup latches' hold margin is only what sign-off times. The DRC deck
  ran on 65 of the die's 325 windows, and its stock-class markers are not
  judged. LVS traces metal to pins only, since the kit has no LVS deck.
- The power and IR figures rest on the kit's fake macro views.

## Release 1.1

Release 1.1 is commit `fcdb4f2` (tag `v1.1`, local), signed off on run 09
and rebuilt unchanged in run 10: its final database there is byte for byte
the same as that of a rebuild at `b367afc`, and sign-off printed the same
figures (setup +84.1 ps at SS, hold +10.5 ps at FF, 52,721 routed cells,
8,229.8 um2, 292,231 um of wire, 138.2 mW). `make signoff` still builds and
signs it off, and `make views` writes its views into build/flow/views.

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

which runs, side by side, the model's self-tests, checks that the committed
slot package is what `model/sched_table.py` writes, runs `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with its
checks (constraints, macros, supplies, `scripts/check_floorplan.tcl` and its
bad macro and bad outline inputs), the chains stage with the same script on
the stitched database (chain count, balance and coverage) and its forked
chain input, the four-state reset check, the
branch-state latency check (each with its bad input), `signoff run --early`
on the placed database, and for the ECO the patched model's tests with the
ER-1 bad input, `signoff run signoff/chan_eco.toml --only lock,design,bench`
on the patched copy and the new bench run on release 1.1's RTL, which must
fail. `.ci/run` installs what is missing and calls it.

    make signoff

builds the base from a clean checkout to GDS (synthesis, floorplan, scan,
placement, chains, clock trees with the scan order by clock, global and
detailed routing, hold repair on the routed database, fill, GDS), then signs
it off (routed picture, `signoff run signoff/chan.toml` in all three modes,
`make own-checks`, `make recovery-report`) while the ECO is built on its
database, and then signs off the ECO (`make eco-signoff`: its picture,
`signoff run signoff/chan_eco.toml`, `make eco-own-checks`). At main it
builds the release 1.3 base and ECO; a checkout of `6d0b1fe` builds release
1.1 and 1.2 the same way. In run 12 the base took 44 minutes to GDS, the
ECO 26 minutes after it, and the whole make 95.6 minutes on an otherwise
idle 15-core machine. The stages and checks are described in
[doc/integration.rst](doc/integration.rst).

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; `chan_sched_pkg.sv` is generated |
| sim/ | simulation models of the three macro types |
| model/ | bit-exact reference model, slot-table generator and their self-tests |
| tb/, tests/ | self-checking testbench, case generator and cases |
| constraints/ | SDC by mode, clock and interface |
| flow/, scripts/ | Tcl flow library, block files, stages and own checks |
| eco/ | the requantizer ECO: RTL, model and bench patches, the source-copy script, the ECO stages |
| signoff/ | sign-off configurations of the base design and the ECO, locked limits and open items |
| doc/ | plan, interface, design review, integration notes, scan and MBIST, SRAM power estimates |
| runs/ | table of runs, run records, layout pictures |
