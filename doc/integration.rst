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
make chains                3_chains.odb: 16 scan chains stitched by location
make cts                   4_cts.odb: clock trees, setup repair, hold repair
make grt                   5_1_grt.odb: global routing on M2 to M7 and repair
make route                 5_2_route.odb: detailed routing and antenna check
make final, make gds       6_final.odb, .def, .v with fill; the streamed GDS
make timing                one report a mode and corner (TIMING_STAGE=...)
make views                 the hand-off views (section 1.1)
make ci                    the continuous-integration run (see the README)
make signoff               every stage to GDS, the routed picture, ``signoff run`` in
                           all modes, then ``make own-checks`` on the final database
=========================  ==========================================================

The stages after placement are not part of CI. Detailed routing runs on 12
threads (ROUTE_THREADS), a count pinned in its stamp, because it takes most
of a full run's time.

Synthesis is flat, keeps every flop's name, maps for delay with LVT and RVT
cells, and leaves DFFHQx4 unused because it has no scan twin. Clock gates
come from the RTL's ``chan_clock_gate``. The scan stage swaps every DFFHQN
for SDFHx1 by an odb script. Both store the inverted data, so the swap keeps
the function. The chains are stitched by location after global placement in
the chains stage (16 chains of equal length, a lockup latch on each side of
the ring_clk section so that every chain starts and ends on core_clk), and
until then each SI is tied to its own flop's D.

1.1 Hand-off views
------------------

The block is handed to chip integration as a hard macro. ``make views``
writes its views from ``build/flow/6_final.odb`` into ``build/flow/views``,
next to the GDS that ``make gds`` streams. Each Liberty model and each SDC is
written in an OpenROAD session of its own. The following table lists the
files.

==================  ============================================================  ==============================================
File                Contents                                                      Made by
==================  ============================================================  ==============================================
6_final.gds         the layout, with empty cells for the kit's fake SRAMs          KLayout's def2stream, ``make gds``
chan.lef            size, signal pins (M4 on the left and notch edges, M5 on       ``write_abstract_lef -bloat_occupied_layers``,
                    the top edge), VDD and VSS on M8 and M9, and an obstruction    its obstructions cut from the bounding box
                    on every occupied layer over the L (the notch is free)         to the die's L
chan.v              the final netlist without taps, fillers and decaps, and        ``write_verilog -remove_cells``
                    without supply pins
chan_slow.spef,     parasitics of every signal net                                 ``extract_parasitics`` with the platform's
chan_fast.spef                                                                     rcx_patterns.rules
chan_func.sdc,      the mode's constraints with propagated clocks, flattened to    ``write_sdc`` after ``read_sdc`` of
chan_mbist.sdc,     the netlist's names; port delays count from the register      ``constraints/chan_MODE.sdc`` on the SPEF
chan_shift.sdc      nearest the mean clock arrival (``-reference_pin``)
chan_slow.lib,      functional mode: clock tree paths of core_clk and ring_clk,   ``write_timing_model`` with one corner loaded,
chan_fast.lib       setup and hold of each input, clock to each output by load    the SPEF and chan_func.sdc without drivers
==================  ============================================================  ==============================================

The kit has one set of extraction rules, so the two SPEF files hold the same
extraction. The timing models are written from chan_func.sdc with its
set_driving_cell lines dropped, because write_timing_model counts a port's
driving cell into every arc. On a globally routed trial database the BUFx2
driver added 78 ps to core_clk's longest clock tree path at the slow corner
(317 ps without it). The models keep the block's derates (5% on cells and
nets, 15% on the SRAMs), so a derate at the top should leave the ``chan``
cell out. scan_en and test_mode have no arcs, because the functional mode
holds them at 0. The mbist and shift modes are not modelled.

The views were made from the routed database of runs/ record 07 (``make
views`` with that build folder, 9 minutes on 4 threads). The extraction
wrote 75 MB of SPEF for each corner, and the slow model's two
max_clock_tree_path tables for core_clk read 289 and 316 ps. Neither view
has been used at a top level, and the models have not been compared with
flat timing of the block. OpenROAD's placers take a macro as its bounding
box, so a top that puts the neighbouring logic into the notch must allow for
that. The kit's technology LEF defines no OVERLAP layer that could carry the
L.

2 Outline and floorplan
=======================

The die and core are L-shaped polygons. The core height H is derived from
the synthesized cell area (LEF areas) plus the macro area at the 54%
starting utilization of the L's core area, 1.73 H\ :sup:`2`, and rounded up
to a pair of rows. The die is the core grown by 1.08 um on every side.
``CORE_HEIGHT`` fixes H once the outline is frozen.

Macros are placed by script from queries on their masters and instance
names, as section 6 of the plan sets out. The corner-turn banks stand in two
rows flush with the top and bottom edges of the left part, in mirrored
facing pairs that share one pin channel. Engine B's macros stand along the
top edge of the right arm and engine A's just above the notch, at the inner
corner, with channels for pin access and hold buffers. The FFT's 32x46
stands inside the FFT region with taps around it. Pins: smp\_ on the notch's
vertical edge, bin\_ on the left edge, ring, clock, reset, test and scan pins
on the top edge.

The grid has M1 and M2 rails, M5 and M6 straps at the platform's pitch, and
M7, M8 and M9 straps at 21.6 um, with M8 and M9 as the block's supply pins.
M7 runs vertically under the M9 straps because M8 is parallel to M6. The
pitches are to be set from the first IR drop run.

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
                            chains once stitched, routing layers                         and turned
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
of them, with check-scan on the final database, and is the last step of
``make signoff``.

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

* The state-latency check times the wrapper's functional port on the
  elaborated RTL with one seed and no reset or BIST run in mid-traffic. It
  pairs reads and writes by address only, so a write-back of wrong data to
  the right word would pass it.
* pdngen reports PDN-0110 where an M5 strap crosses a corner-turn bank's pin
  edge; the other straps over the bank connect it, and check_power_grid
  passes.
