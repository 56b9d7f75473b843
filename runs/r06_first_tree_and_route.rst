.. =============================================================================
.. r06_first_tree_and_route.rst          First clock trees and global routing
.. =============================================================================

============================================
Run 06: first clock trees and global routing
============================================

The stages after placement were run once in build/flow3 (6 threads) on the
RTL of run 02, before the FFT twiddle rework, so its figures are 80 ps
tighter than the current RTL's would be. The stages are ``make chains cts grt
route`` (flow/stages/3_chains.tcl to 5_2_route.tcl, commits f94f203 to
c3eb29a).

Clock trees
===========

Both trees are LVT BUFx12 with a BUFx24 root and clock wires estimated on M5.
The 28 macro clock pins are taken off before the tree and hang from one
BUFx12 each, fed from the net of the nearest register leaf. The following
excerpt gives the late rising arrival by group.

.. code-block:: text

   core_clk flops                10184 pins  min  311.2  mean  356.7  max  374.6  spread   63.4 ps
   core_clk macros                  28 pins  min  360.9  mean  386.3  max  398.0  spread   37.1 ps
   ring_clk flops                  100 pins  min   96.4  mean   99.9  max  101.8  spread    5.4 ps
   smp_ input registers             23 pins  min  357.8  mean  359.6  max  362.0  spread    4.2 ps
   bin_ output registers            37 pins  min  363.6  mean  367.4  max  369.5  spread    5.8 ps

Hold repair with scan_en free added 4,363 cells. The tree database then had
59,315 cells, 55,148 without taps and macros.

Timing at the tree database
===========================

Sign-off SDC of each mode, one corner a session, placement parasitics. The
following excerpt gives the summaries of mbist and shift. The func summary
lines of this run read 0.0 for every figure, while the func reports
themselves give setup +3.3 ps and hold +21.3 ps at SS, the same as mbist; the
summary line is not trusted for func in this run.

.. code-block:: text

   4_cts    mbist  fast  setup WNS    346.3 TNS        0.0  hold WNS      8.4 TNS        0.0 ps
   4_cts    mbist  slow  setup WNS      3.3 TNS        0.0  hold WNS     21.3 TNS        0.0 ps
   4_cts    shift  fast  setup WNS  -3151.4 TNS    -3151.4  hold WNS    -33.0 TNS      -63.9 ps
   4_cts    shift  slow  setup WNS  -3214.1 TNS    -3214.1  hold WNS    -51.9 TNS      -90.6 ps

The shift misses had two causes. Chain 2 ended on a
ring_clk flop, so scan_out[2] became a ring-to-core crossing bounded to one
core period against a 4 ns output delay; the ring section now sits inside a
chain between two lockup latches, and a test database then read +38.8 ps of
shift setup at SS. The reset synchronizers' first stages missed hold in shift
because the flow SDC gave the reset pins no minimum input delay; it now does,
so hold repair sees them. Neither change is in this run.

Global routing
==============

No overflow on any layer, 16.8% of the resources used. After repair on
global-route parasitics: setup WNS -1.3 ps, TNS -3.0 ps, hold WNS +10.0 ps,
no antenna violation.

.. code-block:: text

   M2              472452        169435           35.86%             0 /  0 /  0
   M3              652328        203560           31.21%             0 /  0 /  0
   M4              508498         83844           16.49%             0 /  0 /  0
   M5              561335         33508            5.97%             0 /  0 /  0
   M6              428074         24511            5.73%             0 /  0 /  0
   M7              457520          1378            0.30%             0 /  0 /  0

Detailed routing
================

Detailed routing ended its first pass with 8,871 violations and was still
iterating when this record was written, so no routed figure is recorded.
