.. =============================================================================
.. integration.rst          Flow, constraints and integration notes
.. =============================================================================

=======================================
Livingstonite-CHAN integration notes
=======================================

1 Flow
======

The block is built by make from the repository root with a small Tcl library
on OpenROAD and Yosys (``flow/lib``), the block's own setup, floorplan, power,
clock and ECO files (``flow/chan``) and one script a stage
(``flow/stages``). The platform's files are used in place. Each stage writes
a netlist or database under ``build/flow`` and runs again only when the
SHA-256 of its inputs and settings changes. The thread count (NUM_THREADS,
default 8) is one of those settings, because the placer's result depends on
it. The following table lists the targets.

=========================  ==========================================================
Target                     Result
=========================  ==========================================================
make synth                 1_synth.v and reports/synth_stat.txt
make floorplan             2_floorplan.odb: outline, macros, pins, taps, power grid
make scan                  2_scan.odb: every flop but the synchronizers' made a scan flop
make place                 3_place.odb: timing-driven global placement, repair, detail
make reports               placed timing in func and mbist at the slow corner
make images                runs/chan_placed.png and runs/chan_density.png
make ci-flow               the constraint, macro and supply checks and check_floorplan
make signoff-early         ``signoff run --early`` on the placed database
make chains                3_chains.odb: 16 scan chains stitched by location, and a
                           buffer on every scan_out port
make cts                   4_cts.odb: clock trees, scan order by clock, setup repair,
                           hold repair
make grt                   5_1_grt.odb: global routing on M2 to M7 and repair
make route                 5_2_route.odb: detailed routing and antenna check
make eco                   5_3_eco.odb: hold repair on the extracted routed database,
                           incremental routing of the change
make final, make gds       6_final.odb, .def, .v with fill; the streamed GDS
make timing                one report a mode and corner (TIMING_STAGE=...)
make views                 the hand-off views (section 1.1)
make check-timing-model    the models against the block's own timing (section 1.1),
                           and its failing twin (``-fail``)
make ci                    the continuous-integration run (see the README), its
                           checks side by side
make release-signoff       the final database's routed picture, ``signoff run
                           signoff/chan.toml`` in all modes on the patched copy
                           (section 1.3) and the final database, ``make
                           own-checks`` on the final database, then ``make
                           recovery-report``
make recovery-report       reports/recovery.txt: hold cells by stage and endpoint
                           class, the clock network, clock arrival under the
                           gates and outside, the state read loop's setup (a
                           read-only report, not a check)
make signoff               every stage to GDS, then ``make release-signoff``
=========================  ==========================================================

CI builds the flow through the chains stage, and the later stages are not part
of it. Detailed routing runs on 12
threads (ROUTE_THREADS), a count pinned in its stamp, because it takes most
of a full run's time (15 minutes in run 12, 37 in run 09, 48 in run 08,
about 3 h 10 min in run 07). The post-route hold stage routes the whole die
again and took 18 minutes in run 12 (44 in run 09). Since release 1.3 it
reads the routed SPEF before the constraints, as sign-off does, so that the
ports' input delays count from the same reference register.

Synthesis is flat, keeps every flop's name, maps for delay with LVT and RVT
cells, and leaves DFFHQx4 unused because it has no scan twin. Clock gates
come from the RTL's ``chan_clock_gate``. The scan stage swaps every DFFHQN
for SDFHx1 by an odb script. Both store the inverted data, so the swap keeps
the function. The chains are stitched by location after global placement in
the chains stage (16 chains of equal length, a lockup latch on each side of
the ring_clk section so that every chain starts and ends on core_clk), and
until then each SI is tied to its own flop's D. From release 1.3 the tree
stage orders each chain again by the clock tree's gates and leaf nets,
keeping its flops, ends, latches and ring section (plan section 14.2), so the
final order is that of ``views/chan_scan_chains.txt``, not the chains
stage's. The chains stage also places
a BUFx2 beside each scan_out pin and drives the port from it alone. The
chains, the shift procedure and the memory BIST are described in the
document "Livingstonite-CHAN scan and memory BIST".

1.1 Hand-off views
------------------

The block is handed to chip integration as a hard macro. ``make views``
writes its views from ``build/flow/6_final.odb`` into ``build/flow/views``,
next to the GDS that ``make gds`` streams, and lists them with their sizes in
``chan_views.txt``. Each Liberty model and each SDC is written in an OpenROAD
session of its own. The following table lists the files.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - File
     - Contents
     - Made by
   * - 6_final.gds
     - the layout, with empty cells for the kit's fake SRAMs
     - KLayout's def2stream, ``make gds``
   * - chan.lef
     - size, signal pins (M4 on the left and notch edges, M5 on the top
       edge), VDD and VSS on M8 and M9, and obstructions on M1 to M7 over
       the L (the notch is free)
     - ``write_abstract_lef -bloat_occupied_layers``, its obstructions
       rebuilt on the signal layers and cut to the die's L
   * - chan.v
     - the final netlist without taps, fillers and decaps, and without
       supply pins
     - ``write_verilog -remove_cells``
   * - chan_scan_chains.txt
     - every scan chain in shift order from scan_in, with each flop's and
       latch's clock, and each chain's polarity
     - traced back from each scan_out port in the routed database
   * - chan_slow.spef, chan_typical.spef, chan_fast.spef
     - parasitics of every signal net
     - ``extract_parasitics`` with the platform's rcx_patterns.rules
   * - chan_func.sdc, chan_mbist.sdc, chan_shift.sdc
     - the mode's constraints with propagated clocks, flattened to the
       netlist's names; port delays count from the register nearest the
       mean clock arrival (``-reference_pin``)
     - ``write_sdc`` after ``read_sdc`` of ``constraints/chan_MODE.sdc`` on
       the SPEF
   * - model/chan_MODE.sdc
     - the same without set_driving_cell
     - the same session
   * - chan_func_CORNER.lib, chan_shift_CORNER.lib
     - Liberty model of the mode at the slow, typical and fast corner: clock
       tree paths, setup and hold of each input, clock to each output by load
     - ``write_timing_model`` with one corner loaded, the SPEF and
       model/chan_MODE.sdc, its arcs replaced by the block's own derated
       timing; an ``_early`` twin holds the earliest clock to output

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction. The timing models are written from ``model/chan_MODE.sdc``,
the hand-off SDC without set_driving_cell, because write_timing_model counts
a port's driving cell into every arc. On a globally routed trial database the
BUFx2 driver added 78 ps to core_clk's longest clock tree path at the slow
corner (317 ps without it).

OpenROAD's write_timing_model also leaves out set_timing_derate, keys each
clock-to-output table to the port net's whole load inside the block, and
keeps only the late arrival. On run 07 its model at SS differed from the
block's own timing by 7.6 to 21.8 ps on the input arcs and by up to 76.5 ps
on the clock-to-output arcs. Every setup and hold arc is therefore taken from
the block's own path ends with the derates, the largest over the port's
endpoints. Each clock-to-output table is moved so that at the SDC's load
(10 fF) it gives the block's latest arrival, or its earliest one in the
``_early`` model. The arcs hold the clock tree latency to the port registers
and the block's derates, so a top must not derate the chan cell again. The
clock tree path arcs stay nominal. A top in OpenSTA reads each pair with
read_liberty -max and -min. A top that reads only the late model times hold
at the outputs' receivers up to 34.7 ps late at FF (59.1 ps at SS, run 07).

The mbist mode has no model, because no port path meets a collar. In shift,
OpenSTA passes no clock edge through an ICG whose SE is held at 1, which left
11 of the 16 scan_in and 12 of the 16 scan_out ports without arcs. The model
copy of chan_shift.sdc therefore holds the scan flops' SE pins at 1 in place
of scan_en, which gives scan_en arcs of its own in shift. test_mode has no
arcs in any model and scan_en none in func, so a top must hold them static
there. In func the resets are bounded by set_max_delay -ignore_clock_latency
into their synchronizers, which Liberty cannot hold, so a top keeps that
bound itself.

``make check-timing-model`` times the routed database in one session a mode
and corner with the same SDC, loads and SPEF, and compares the models port
group by port group at SS and FF in func, mbist (against the func models) and
shift. A setup or hold arc must give the block's own slack for the same port
arrival and uncertainty, and a clock-to-output table read at the SDC's load
must give the block's latest or earliest arrival. A group fails on a
difference above 1 ps, on a block path without an arc or an arc without a
path, on a port with a delay but no timed path, or on any input that cannot be
parsed. The models carry the block's own numbers, so a good model differs by
rounding alone. The smallest real error seen, the nominal model's missing
derate on a reset arc at FF, is 4.3 ps. ``make check-timing-model-fail``
shortens the rising hold arc of smp_valid at FF by 10 ps and must fail. The
typical models are not checked. Both sides of the check come from OpenSTA on
the same database, so the check shows that the model carries the block's own
timing, not that OpenSTA is right.

The views of release 1.1 were made from run 09's routed database (``make
views``, 13.5 minutes on 8 threads, on a machine shared with the sign-off
runs), and ``make check-timing-model`` found every group of every mode within
1 ps at SS and FF (4.5 minutes with its bad case, which failed as it must).
The SPEF of the views is extracted with sign-off's cut resistances since
release 1.1; release 1.0's left the vias without resistance. Release
1.4's views come from run 16's database: chan.v holds 49,614 instances,
chan.lef 116 signal pins, and the check found every group within 1 ps at
SS and FF. No view has been used at a top level.
OpenROAD's placers take a macro as its bounding box, so a top that puts the
neighbouring logic into the notch must allow for that. The kit's technology
LEF defines no OVERLAP layer that could carry the L.

1.2 Timing model and clock latency
----------------------------------

A top reads the slow model (SS, 0.63 V, 100 C) for setup and the fast model
(FF) for hold, the func models in the functional and mbist modes and the
shift models in scan shift. scan_en and test_mode have no arcs in the func
models, because that mode holds them at 0. Each arc counts from the block's
clock pin and holds the block's own clock tree. The tree itself stands in
the models as clock tree paths.

The figures of this section are release 1.4's, from the views and the
release run of run 16's database at f25b19d. Release 1.4 is a new layout
(section 1.5), so a top must not take an earlier release's figures for it.
The following table gives the tree paths' range in release 1.4's func
models (nominal, as its timing-model check reports them), rising and
falling edges together. Release 1.3's models (run 12) read 195.2 to 278.2
ps slow and 124.2 to 178.5 ps fast at core_clk.

=========  ======  ====================
Clock      Model   Tree path (ps)
=========  ======  ====================
core_clk   slow    189.8 to 278.0
core_clk   fast    118.0 to 178.0
ring_clk   slow    55.7 to 62.6
ring_clk   fast    34.6 to 39.5
=========  ======  ====================

The specification's port budgets (smp\_ input delay 360 ps, bin\_ output
delay 470 ps, ring ports 3.6 ns each way) count from the clock edge at the
block's port registers, not at its clock pin. The following table gives the
mean latency of the port registers from the release run of release 1.4
(its clocks check), with extracted parasitics and 5% OCV. The skew is the
largest distance of a port register from that mean, and sign-off's limit
for it is 47.05 ps at core_clk. Release 1.3 (run 12) read 286.8, 209.0 and
166.2 ps at core_clk.

=========  ======  ==============  ===========  ==============
Clock      Corner  Latency (ps)    Skew (ps)    Port registers
=========  ======  ==============  ===========  ==============
core_clk   SS      293.0           27.8         92
core_clk   TT      212.7           22.3         92
core_clk   FF      168.3           19.5         92
ring_clk   SS      79.6            1.1          18
ring_clk   TT      57.6            1.0          18
ring_clk   FF      45.2            0.9          18
=========  ======  ==============  ===========  ==============

The core_clk port registers are those of the samples, the bins and the scan
chain ends, and the ring_clk port registers those of the ring ports. The
neighbouring registers that launch samples into the block and take its bins
must be clocked at this latency behind the edge at chan's core_clk pin, or
the difference must be taken from the budgets. A top's clock tree should
treat the core_clk pin of each chan as a sink with the model's tree path as
its insertion delay. The ring clock is asynchronous to the core clock, and
only the ring neighbours need to be balanced against ring_clk.

At power-up both clocks run with both resets low, and ring_clk gives at least
four edges with ring_rst_n low before core_rst_n rises. Section 4.5 of the
document "Livingstonite-CHAN interface" gives the other reset rules.

Release 1.4's hold margin is +11.0 ps at FF in every mode (run 16, the
scan input of a scheduler table register; release 1.3: +10.3 ps), after
the post-route stage repaired hold on the extracted database to the flow's
10 ps. That margin is meant to cover the
4 to 6 ps that a block loses in flat timing at the chip level. Hold inside
the block should still be checked flat, with chan.v and its SPEF read under
the instance's path, as well as through the model.

1.3 Patched source copy and the requantizer ECO
-----------------------------------------------

The testbench files are locked, so the bench's later tests are patches
(``eco/03_requant_bench.patch`` and ``eco/04_drain_bench.patch``).
``eco/make_source.py`` applies them to a copy of rtl/, tb/, model/, tests/
and sim/ in ``build/eco/src``, which gets its own design.json. The copy's RTL
is ``rtl/`` unchanged. ``signoff/chan.toml`` reads the copy's design.json as
its design, so sign-off's bench, coverage and mutants run on the patched
bench, and ``make signoff``, ``make sim-check`` and ``make signoff-early``
make the copy first. The copy is made again when the content of any file
it is made from changes. The following table lists the targets of the copy
and its checks.

============================= =======================================================
Target                        Result
============================= =======================================================
make eco-src                  build/eco/src, the patched copy with its design.json
make eco-model-check          the ER-1 mean test on model/ with release 1.1's
                              requantizer (``--bad symmetric``), which must fail
make eco-bench-frozen-fail    test=symmetric on a copy whose RTL has release 1.2's
                              requantizer patch taken back (``patch --reverse``),
                              which must fail at the first isolated -128
make eco-bench-unmended-fail  the stop and rate tests on a copy with
                              ``eco/unmended/chan_split_sched.patch`` (the split
                              schedule without level pointers), which must fail
============================= =======================================================

Each of the three checks passes only when its own failing lines are printed
and no other item fails, and all three run in CI. The two bench checks make
copies of their own and run their bench through ``signoff/chan.toml`` with
``--only lock,design,bench``.

Releases 1.2 and 1.3 were made as an ECO, so that the base's RTL, scripts
and database stayed as they were. At their commits (6d0b1fe and db9b115)
the ECO applied ``eco/01_requant_rtl.patch`` and ``eco/02_requant_model.patch``
to the copy, edited the base's final database with ``eco/requant_*.tcl``,
wrote to ``build/eco/flow`` and was signed off by ``signoff/chan_eco.toml``.
There, ``make signoff`` built and signed off the base and then the ECO
(``make eco-signoff``), and ``make eco-views`` wrote the hand-off views of
the ECO's database into ``build/eco/flow/views``. The ECO added 20 cells in
the requantizer, none on a port path, so the port timing of release 1.1
held for release 1.2. Since release 1.4 the requantizer change is in
``rtl/chan_requant.sv`` and ``model/``, and the ECO's patches, scripts and
configuration are kept in ``eco/requant/``. Neither make nor CI builds or
runs them, so a checkout of the release's commit builds releases 1.2 and
1.3 (section 1.5).

1.4 Release 1.3
---------------

Release 1.3 kept the RTL of ebc6386 and the requantizer ECO, and changed the
flow from the scan order to the post-route hold stage (plan section 14).
That flow is the one at main. Its base database was signed off by
``signoff/chan.toml`` and was the ECO's frozen start, and its hand-off was
the ECO's database and views. Release 1.3 is declared at db9b115: run 12,
one ``make signoff`` from an empty build folder there, printed SIGNOFF PASS
for both databases in func, mbist and shift, and ``signoff run
signoff/chan_eco.toml --release`` on the ECO's database printed SIGNOFF
PASS, 30 passed (runs/r12_release13.rst). Its views held chan.v with 48,195
instances, chan.lef with 116 signal pins and the chain listing in the order
after the tree, and its timing-model check found every port group within
1 ps at SS and FF, with its failing twin failing.

1.5 Release 1.4
---------------

Release 1.4 adds the level pointers of the split schedule (plan section
3.4), and its RTL holds the symmetric requantizer of releases 1.2 and 1.3.
With the level pointers in ``rtl/``, the locked bench alone no longer sees
the design (design review, section 8), so release 1.4 is one design signed
off on the patched copy, not an ECO on a base. It is a new layout of
``rtl/`` at the release commit, made by the flow of release 1.3 unchanged.
``make signoff`` builds it to GDS in ``build/flow`` and signs it off with
``signoff/chan.toml``. The hand-off is ``build/flow/6_final.gds`` and the
views that ``make views`` writes into ``build/flow/views`` (section 1.1),
held to the block's own timing by ``make check-timing-model`` and ``make
check-timing-model-fail``. The clock tree, the placement and the scan order
are those of the new layout, so a top takes release 1.4's own views. The
following table gives which commit builds which database.

=========  =====================================  ==========================================
Release    Commit and command                     Database
=========  =====================================  ==========================================
1.1        6d0b1fe (tag v1.2), ``make signoff``   ``build/flow/6_final.odb``
1.2        6d0b1fe (tag v1.2), ``make signoff``   ``build/eco/flow/6_final.odb``
1.3 base   db9b115, ``make signoff``              ``build/flow/6_final.odb``
1.3        db9b115, ``make signoff``              ``build/eco/flow/6_final.odb``
1.4        f25b19d (tag v1.4), ``make signoff``   ``build/flow/6_final.odb``
=========  =====================================  ==========================================

Releases 1.1 and 1.2 keep the figures of run 10, release 1.3 those of run
12 and release 1.4 those of run 16 (runs/r13_release14.rst). Release 1.4
is the hand-off. ``signoff run signoff/chan.toml --release`` on run 16's
database passed, ``make views`` wrote its views, and ``make
check-timing-model`` held every group of the func, mbist and shift models
within 1 ps of the block's timing at SS and FF (``make
check-timing-model-fail`` failed on its changed arc, as it must). One own
target is open, the starting utilization of 54.4% on the frozen outline
against 54%.

2 Outline and floorplan
=======================

2.1 Outline
-----------

The die and core are L-shaped polygons. The die is derived first: a
rectangle with W = 2H exactly, less a notch at the lower right of at least
0.30 W by 0.45 H, snapped outward to the site (0.054 um) in width and to a
rail pair (0.54 um) in height. H is the smallest whole number of rail pairs
at which the frozen netlist's cells and macros (LEF footprints) fill at most
54% of the core's L. The core is the die less 1.08 um on every side, so its
notch has the die's size. The flow builds the outline from the frozen die
height (``frozen_die_height`` in the block's setup, or ``DIE_HEIGHT`` on
make's command line), and the floorplan stage prints the derivation. The
following table gives the outline.

======================  ============================================================
Item                    Value
======================  ============================================================
Die                     245.160 x 122.580 um (227 rail pairs of 0.54 um)
Bounding box            30,051.7 um\ :sup:`2`, within the specification's 30,060
Die polygon             (0, 0), (0, 122.58), (245.16, 122.58), (245.16, 55.62),
                        (171.612, 55.62), (171.612, 0) um
Notch                   73.548 x 55.620 um at the lower right (30.0% x 45.4% of the
                        die)
Core                    243.000 x 120.420 um at (1.08, 1.08) um
Core notch corner       (170.532, 56.700) um
Core L area             25,171.3 um\ :sup:`2`
Starting utilization    53.9% (6,406.1 um\ :sup:`2` of cells and 7,167.1 um\ :sup:`2`
                        of macros)
======================  ============================================================

The notch holds the slice's digitizer interface and down-converter. No pin,
metal or obstruction of chan lies in it.

Run 07, and the views made from it, had the earlier outline of 244.08 x
123.12 um with a notch of 72.58 x 54.54 um (W = 1.98 H), because the
proportions were then applied to the core. A neighbour sized to the
specification's notch of that die would overlap the block by 0.65 x 0.86 um.
Run 08 is the first full run on the outline above.

2.2 Pins
--------

The following table gives the pin edges as the floorplan stage places them on
this outline. Signal pins are 0.024 um wide and 0.200 um deep, with their
centres on the 0.048 um track grid, and each group is spread evenly over its
stretch in the order of the port's bits.

===============================================  ================================  ======  ======================
Pins                                             Edge                              Layer   Stretch (um)
===============================================  ================================  ======  ======================
smp_data[19:0], smp_tag[1:0], smp_valid          notch's vertical edge, x 171.612  M4      y 3.1 to 52.5
bin_re, bin_im, bin_chan, bin_valid              left edge, x 0                    M4      y 45.5 to 77.1
scan_in and scan_out of chains 0 to 7, paired    top edge, y 122.58                M5      x 6.0 to 92.9
ring_clk, ring_rst_n, ring_in_*, ring_out_*      top edge                          M5      x 99.2 to 133.8
core_clk, core_rst_n, test_mode, scan_en         top edge                          M5      x 139.0 to 149.9
scan_in and scan_out of chains 8 to 15, paired   top edge                          M5      x 156.9 to 239.3
VDD, VSS                                         straps over the whole L           M8, M9  pitch 10.8
===============================================  ================================  ======  ======================

2.3 Macros
----------

Macros are placed by script from queries on their masters and instance
names, as section 11 of the plan sets out. The corner-turn banks stand in two
rows flush with the top and bottom edges of the left part, in mirrored
facing pairs that share one pin channel. Engine B's macros stand along the
top edge of the right arm and engine A's just above the notch, at the inner
corner, with channels for pin access and hold buffers. The FFT's 32x46
stands inside the FFT region with taps around it.

2.4 Power grid and IR drop
--------------------------

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M7, M8
and M9 straps at a 10.8 um pitch, with M8 and M9 as the block's supply pins.
M7 runs vertically under the M9 straps because M8 is parallel to M6. The
macros' M4 supply stripes are reached by M5 straps. Over the corner-turn
banks these are the core's. Each register file has a grid of its own: M5
straps at 1.08 um, which meet every M4 stripe five to eight times, and M7
straps at 2.16 um, which join the core's M6 straps to M8 above the macro.
Run 07 had the M7 to M9 straps at 21.6 um, and run 08 fed each register file
through one or two of the core's M5 straps (section 5 of the design review,
LR-6).

The block's static drop is measured from its M9 pins, taken as ideal
supplies at 0.70 V. The chip grid's own drop down to those pins adds to it at
every cell of chan. The specification gives the block 2.5% per rail for its
own drop, so the chip's budget at a cell of chan must hold the chip grid's
drop at chan's pins plus that share. The project's own check (``make
check-ir``), with the cells at the sign-off workload's power and each macro
at the specification's figure, and sign-off's item, which adds the kit's
Liberty macro power to the specification's, read the following.

=====================  ================  ================  ======================================
Check                  VDD               VSS               Worst point in run 09
=====================  ================  ================  ======================================
Own check, run 08      1.11% (7.8 mV)    1.08% (7.5 mV)    -
Own check, run 09      1.05% (7.4 mV)    1.05% (7.3 mV)    top edge; a macro clock buffer
Sign-off, run 08       4.45% (31.1 mV)   5.44% (38.1 mV)   -
Sign-off, run 09       1.71% (12.0 mV)   1.23% (8.6 mV)    engine A macro 1; the FFT delay macro
=====================  ================  ================  ======================================

The own check's power is about 55.6 mW (about 79 mA at 0.70 V), of which
28.0 mW are the macros at the specification's figures. Sign-off's is
138.2 mW (about 197 mA). The document "Livingstonite-CHAN SRAM power
estimates" gives the split.

3 Constraints
=============

The sign-off constraints have one top file a mode (``constraints/chan_func.sdc``,
``chan_mbist.sdc``, ``chan_shift.sdc``) built from files a clock and interface
(clocks, samples, bins, ring, test, crossings, derates). Times are in ps.
The flow's own repair reads ``constraints/chan_flow.sdc``, which leaves
scan_en, test_mode and the collar select free so that hold repair covers the
shift paths.

The collar select's case analysis sits on the QN pin of
``u_mbist.bist_select_q``, because the flop stores the inverted select and
the resizer removes the net's name. ``make ci-flow`` traces the select back
to that pin through an odd number of inverters, so a change in mapping
cannot silently invert a mode.

The crossings are the register request (ring to core), the acknowledge and
core-ready (core to ring), the address, data and status held under them, and
the two reset synchronizers. Each has set_max_delay -ignore_clock_latency and
set_false_path -hold in every mode. The ring-domain address reaches the gain
registers' clock-gate enables through decode logic, which is safe only
because the address is held while the synchronized request qualifies the
write; the bound keeps that path within one core period.

4 Own checks
============

The project's own scripts cover what the sign-off command does not. Each
fails when it cannot run, and each has a bad input that it must fail on.

==========================  ===========================================================  ===========================
Target                      Check                                                        Bad input
==========================  ===========================================================  ===========================
make check-floorplan        outline, utilization, SLVT share, macros, pins, scan flops,  a bank moved into the notch
                            chains once stitched, routing layers                         and turned, and the run 07
                                                                                         outline (``make
                                                                                         check-outline-fail``)
make check-chains           check-floorplan on the stitched chains                       one chain forked
make check-reset-x          Icarus from all-X flops on the synthesized netlist: every    bin_valid's reset removed
                            output port known from the 4th edge after reset
make check-scan             a random pattern shifted through all 16 chains of a          one chain link cut
                            stitched database (SCAN_ODB), lengths and coverage
make check-state-latency    Icarus on the elaborated RTL: cycles from each branch-state  write-back delayed by six
                            read to the write-back of that word, in all nine state       register stages
                            macros, against the limit of 7
make check-final            check-floorplan on the final database                        as check-floorplan
make check-ir               analyze_power_grid on the final database, cells at the       every cell at three times
                            sign-off workload's power, macros at the specified 2.0 and   its power
                            1.2 mW, against 2.5% per rail
==========================  ===========================================================  ===========================

The ``-fail`` form of each target runs the check on its bad input and passes
only when the check fails with its own message. ``make own-checks`` runs all
of them, with check-scan on the final database, and ``make signoff`` runs it
after sign-off. The four-state run takes the flow's synthesized netlist and
the state-latency run ``rtl/``, both of which hold the requantizer change
since release 1.4. The four-state run is not made on a final netlist, where the scan_out ports show
chain flops that have no reset and stay unknown.

5 Known limits of the checks
============================

OpenSTA's check_setup lists the first stages of the two reset synchronizers
as unconstrained, although the set_max_delay from each reset pin bounds
them. The CI check therefore asks each listed endpoint for a bounded path
before it fails. Shift mode is left out of the CI check for unconstrained
endpoints, because OpenSTA passes no clock edge through an ICG whose SE is
held at 1, so registers behind a clock gate are untimed there in the flow.
Sign-off times them.

The OpenROAD GUI writes no image without a display on this machine, so the
pictures are drawn with KLayout from a DEF and a density grid.

5.1 Open items
--------------

* No view has been used at a top level, and no flat timing of a top with
  chan has been run. ``make check-timing-model`` compares the models with
  the block's own timing, not with a top.
* The SRAMs are the kit's fake views, with Liberty at TT only (timed with a
  15% derate) and empty layouts. DRC and LVS take them as their LEF pins.
  Their power and the drop that rests on it are estimates. Real macros must
  replace them in the chip's GDS, and timing, power and drop must be judged
  again then.
* DRC ran on 65 of the die's 325 windows in run 09, and 44,132 markers in 15
  rules that stock blocks break too were not judged. The kit has no LVS deck,
  so LVS traced the metal and vias to the cells' pins and extracted no
  device. The kit has no antenna rules.
* No scan test patterns have been generated and no fault coverage is known.
  Capture cycles are not a signed-off mode. Equivalence was checked with
  scan_en and test_mode at 0 only, and without the scan_out ports. The power
  of a BIST run has not been estimated.
* The state-latency check times the wrapper's functional port on the
  elaborated RTL, not on a netlist. The four-state reset run sends
  continuous samples without gaps and one ring sequence, with no reset or
  BIST in mid-traffic.
* The lockup latches' hold margin is only what sign-off times.
* pdngen reports PDN-0110 where an M5 strap crosses a corner-turn bank's pin
  edge; the other straps over the bank connect it, and check_power_grid
  passes.
