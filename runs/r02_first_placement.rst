.. =============================================================================
.. r02_first_placement.rst          First placement on the L floorplan
.. =============================================================================

======================================
Run 02: first placement on the L
======================================

The full RTL at 15 taps was taken through synthesis, floorplan, scan swap and
timing-driven placement with ``make place reports images`` (8 threads), then
``make ci-flow`` and ``make signoff-early``. Timing is at the slow corner with
placement parasitics, ideal clocks, 5% OCV, 10% more on the typical-only
macros and 28 ps of setup uncertainty, read with constraints/chan_func.sdc
and chan_mbist.sdc.

Floorplan
=========

The outline derivation as the floorplan stage prints it:

.. code-block:: text

   standard cell area       6603.0 um2
   macro area               7167.1 um2
   L core area          (2 - 2 x 0.30 x 0.45) H^2 = 1.73 H^2
   H at 54%            sqrt(13770.1 / (0.54 x 1.73)) = 121.41 um
   core H x W           121.500 x 243.000 um, notch from x 170.100, below y 54.540
   core L area             25548.5 um2
   utilization                53.9 %

The die and core are true L polygons (OpenROAD makes no rows in the notch).
Placed utilization is 58.5%. The density map (runs/chan_density.png) shows
the cells gathered between the bank rows and in the engine arm, with the
densest area between the corner-turn banks and the engines, where the FFT,
requantizer and scheduler meet; the FFT band between the bank rows is not
overfull (DR-8).

Timing
======

The first placement on the complete RTL (run 02a, RTL of f958025) missed by
11.8 ps. The second (run 02, RTL of d1bda5c) met. Between them the RTL changed
only in chan_output (bin fields held through BIST), and the flow moved the
collar select's case analysis to its register's QN and connected the repair
cells to the supplies. The worst path is the same in both runs, and the cause
of the 15 ps difference was not analysed. The following table gives the
figures.

=====================  =====================  =====================
Figure                 Run 02a                Run 02
=====================  =====================  =====================
func setup WNS         -11.8 ps               +3.6 ps
func setup TNS         -25.8 ps               0
mbist setup WNS        -11.8 ps               +3.6 ps
Cells (taps included)  52,845                 52,953
=====================  =====================  =====================

The worst path in both modes is inside the FFT's stage-4 twiddle multiplier:

.. code-block:: text

   u_fft.u_twiddle4.imaginary_part_q[21]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  874.94  871.35    3.60 (MET)
   u_fft.u_twiddle4.real_part_q[19]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  870.29  862.95    7.34 (MET)

About 830 ps of logic sits in one cycle there, and the clock tree and hold
repair will take this margin, so the multiplier gets more pipelining next.

Cells
=====

.. code-block:: text

   Macro                                    18    7167.10
   Tap cell                               4149     120.98
   Tie cell                                548      23.97
   Timing Repair Buffer                   2487     358.41
   Inverter                               4934     221.70
   Clock gate cell                         149      39.10
   Sequential cell                       10283    3747.42
   Multi-Input combinational cell        30385    3260.83
   Total                                 52953   14939.53

Not checked
===========

No clock tree, hold repair, routing or IR drop. Scan chains are not stitched.
Shift mode is not timed in the flow's checks (OpenSTA passes no edge through a
clock gate whose SE is held at 1).
