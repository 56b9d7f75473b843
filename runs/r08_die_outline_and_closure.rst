.. =============================================================================
.. r08_die_outline_and_closure.rst          Die-derived outline, grid and router fix
.. =============================================================================

==========================================================
Run 08: die-derived outline, denser top grid, router fix
==========================================================

Run 08 rebuilt the block from an empty build folder with ``make signoff`` on
a clean checkout of commit 01fbf55 (8 threads a stage, 12 for detailed
routing). It carries four changes made after reading run 07: the outline is
derived from the die, the M7 to M9 straps are at half the pitch, the scan_out
ports have buffers of their own, and the clock-gate branches lose their
double spacing. The flow took 22 minutes to global routing, 48 minutes of
detailed routing and 2 minutes to the GDS, 72 minutes in all.

The first sign-off step of that make was stopped after its first checks,
because the checkout was brought forward under it (to commit 90e36c4, which
changes no flow input). ``make signoff`` was then started again in the same
folder at 90e36c4, found every stage up to date and ran the sign-off command
alone (19 minutes). Its verdict was FAIL on one check, ``record``, because
runs/signoff.csv still held run 07's figures, and the make stopped there
before the own checks. The figures were then recorded with ``--record``, the
own checks run by hand, and the sign-off step repeated at the commit that
holds the record (section "Verdict"). An aborted ``make views`` with another
thread count rewrote the stamps and the synthesis log during the run. The
stamps were written back from the same inputs and the netlist was not
touched, but the log of this run's synthesis is lost. Its reports stand.

Outline
=======

The proportions of the specification now hold for the die, which chip
integration receives, and not for the core. The floorplan stage prints the
derivation.

.. code-block:: text

   die H at 54%        122.580 um (227 rail pairs), frozen at 122.580 um
   die W x H            245.160 x 122.580 um, bounding box 30051.7 um2
   notch W x H          73.548 x 55.620 um (30.0% x 45.4% of the die)
   core W x H           243.000 x 120.420 um, notch from x 169.452, below y 55.620
   core L area             25171.3 um2
   utilization                53.9 %

One rail pair lower the L would be filled to 54.4%. The following table
compares the outlines.

==============  =======================  =======================
Item            Run 07                   Run 08
==============  =======================  =======================
Die             244.08 x 123.12 um       245.16 x 122.58 um
W / H           1.98                     2.00
Notch           72.576 x 54.54 um        73.548 x 55.62 um
Notch share     29.7% x 44.3%            30.0% x 45.4%
Bounding box    30,051.1 um2             30,051.7 um2
Core L          25,304 um2               25,171 um2
==============  =======================  =======================

check_floorplan now holds W = 2H, whole rail pairs, the notch's minimum and
its snap, the margin and the smallest H. On the run 07 outline it fails:

.. code-block:: text

   FAIL  outline        die 244.080 x 123.120 um (30051.1 um2), notch 72.576 x 54.540 um
         (29.7% x 44.3%), core 243.000 x 120.420 um: die W 244.080 is not 2 H (246.240), notch W
         72.576 is not 0.30 W (73.224) snapped up to a site, notch H 54.540 is not 0.45 H
         (55.404) snapped up to a rail pair, core not inset by 1.080 um on every side

Detailed routing
================

Run 07's router needed 3 h 10 min at 12 threads. Its last markers all sat at
short clock nets below clock gates, which the tree builder gives double
spacing: 298 of the 312 nets with that rule are a clock gate's output or the
root of the branch below it. Those nets run among dense logic, and their pins
sit on M1 and M2. The first pass was repeated on run 07's flow (with the
scan_out buffers, before this change, 8 threads) to read its markers by rule
and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    194      0    102      0     10      0      8      0
   EOL                  0    386      0     69      0     46      0      6      0      1      0      1
   Metal Spacing      117    240      0    659      0    289      0    126      0     22      0      2
   Recheck              5   2227      0   1384      0    437      0     90      0      4      0      0
   Short                0    647     20    191     20    173     11     66      2     20      0      0
   eolKeepOut           0   2892      0    270      0    243      0     30      0      3      0      3

The router's reports of that flow wrote no places for the first pass, so
the markers were not mapped. The clock-gate branches now lose the rule after
the tree (13 trunk nets keep it), and the router writes its markers after
every iteration. Run 08's passes, at 12 threads:

=========  ==========  ===========  ===========
Iteration  Markers     Time (min)   Run 07
=========  ==========  ===========  ===========
0          9,988       18.0         11,088 (30)
1          964         16.6         1,205 (48)
2          459         5.3          634 (32)
3          17          2.1          13 (10)
4          0           0.2          7, 7, 0 (51)
=========  ==========  ===========  ===========

Detailed routing took 42 min 14 s against about 3 h 10 min. After the first
pass M2 still holds most markers (eolKeepOut 2,859, recheck 2,250, short 625
on M2), so the pin access of the dense logic on M2 is the next cause to look
at. The 964 markers after iteration 1 sat over the whole logic area, the most
(98) in a 20 um square at (140, 20) um left of the notch, 21 of them on clock
nets. The outline changed in the same run, so the gain is not all the rule's.

Power grid
==========

At a 21.6 um pitch the worst drop of run 07 sat on engine A's macros above
the notch, 18 um from the nearest M8 strap. M7, M8 and M9 now run at
10.8 um. M7 carries 1% of the signal demand (global routing, below), and
M8 and M9 carry no signals. The own check at the specified macro powers gave
these drops (power of run 07's workload for the before and estimate rows).

========================================  ==========  ==========  ====================================
Database                                  VDD         VSS         Worst place
========================================  ==========  ==========  ====================================
Run 07, 21.6 um                           2.31%       1.92%       engine A macro 2 (194.8, 64.2) um
Run 07's layout, grid rebuilt at 10.8 um  1.23%       1.34%       clkbuf_macro_16 (233.0, 119.6) um
Run 08, 10.8 um                           1.11%       1.08%       top edge (205.2, 119.1) um; VSS at a macro clock buffer (205.4, 74.5) um
========================================  ==========  ==========  ====================================

The sign-off IR item adds [power.macro_mw] to the kit's macro power (section
"Verdict") and read VDD 4.45% at u_fft.u_delay_ram (95.2, 61.5) um and VSS
5.44% at engine A macro 1 (186.6, 64.5) um, against 11.70% and 9.42% in run
07.

Clock tree, global routing and timing
=====================================

.. code-block:: text

   core_clk flops                10248 pins  min  322.1  mean  361.0  max  396.4  spread   74.3 ps
   core_clk macros                  28 pins  min  377.2  mean  389.0  max  399.1  spread   22.0 ps
   ring_clk flops                  101 pins  min  105.7  mean  106.5  max  107.3  spread    1.6 ps

Hold repair after the tree added 4,374 cells and 39 more at global route.
Global routing had no overflow (M2 47.0%, M3 38.7%, M4 25.1%, M5 9.6%, M6
7.4%, M7 1.1%) and left setup at +31.8 ps and hold at +10.1 ps on its
parasitics. The sign-off slack, extracted, one corner a session:

=====  ======  ===========  ==========  =========
Mode   Corner  Setup (ps)   Hold (ps)   Run 07
=====  ======  ===========  ==========  =========
func   SS      +85.5        +14.8       +61.9 / +12.0
func   TT      +333.8       +8.5        +303.8 / +8.7
func   FF      +384.7       +3.3        +399.5 / +2.7
mbist  all     as func      as func     as func
shift  SS      +123.7       +14.8       +113.5 / +12.0
shift  FF      +499.9       +3.3        +509.2 / +2.7
=====  ======  ===========  ==========  =========

The thin FF hold moved. Run 07's worst was corner-turn write data into a
bank's wd_in pin (+2.7 ps). Run 08's is the engine A result
``a_result_data[27]`` into the schedule entry
``u_sched.g_parent[19].g_entry[1].lo_q[7]`` (+3.3 ps), a short register to
register path whose clock arrives later at the capture side. Hold repair
works to a 10 ps margin on global-route parasitics, and detailed routing
takes 7 to 10 ps of it back at FF. The margin is met but thin, and is left
as it is.

Results
=======

================  ==================  ==================
Figure            Run 07              Run 08
================  ==================  ==================
Cells (routed)    53,038              52,499
Cell area         8,386.5 um2         8,207.2 um2
Wire              301,927 um          292,029 um
Vias              510,389             500,424
Port buffers      16 ports open       0 ports open
DRC               0 (65 windows)      0 (65 windows)
Power (TT)        138.2 mW            138.2 mW
================  ==================  ==================

Own checks and views
====================

The own checks ran on the final database by hand after the first sign-off
step (``make -k own-checks``), since that make had stopped. Each passed, and
each bad input failed as it must, apart from the scan bad-link case: its
generator stopped at an HB4 hold cell on chain 5, which run 07's database did
not have there. The generator now walks through HB cells, and the case then
failed as it must (``FAIL  scan  4 problems, first: chain 5 passes through
TIELOx1_ASAP7_75t_R scan_bad_link_tie``).

.. code-block:: text

   PASS  outline        die 245.160 x 122.580 um (30051.7 um2), notch 73.548 x 55.620 um (30.0% x 45.4%), core 243.000 x 120.420 um
   PASS  chains         16 chains of 646 to 647 flops, 10337 of 10337 flops on a chain
   PASS  scan  16 chains of 646 to 647 flops shift a 1358-cycle pattern with every flop but 10 synchronizer stages on a chain
   PASS  reset_x  every output known from the 4th edge after reset, through 4357 samples, 65 bins and 3 ring packets
   PASS  state_latency  largest 2 cycles (engine A 2, engine B 2), limit 7, 104310 pairs by address and data in 9 macros over 4 seeds, each with a core reset and a BIST run in mid-traffic
   PASS  ir  VDD 1.11% (7.8 mV) at FILLER_436_3775 (205.2000, 119.0700), limit 2.5%
   PASS  ir  VSS 1.08% (7.5 mV) at clkbuf_macro_11 (205.3620, 74.5200), limit 2.5%

``make views`` took 11.6 minutes on 8 threads, and ``make
check-timing-model`` found every port group within 1 ps in func, mbist and
shift at SS and FF, and failed on the model with one hold arc 10 ps short.

.. code-block:: text

   PASS  timing_model  every group within 1.0 ps at func_slow, func_fast, mbist_slow, mbist_fast, shift_slow, shift_fast
   FAIL  timing_model  func   fast  smp_*                23 ports  setup 92 arcs -32.4 (+0.00), hold 92 arcs 127.0 (-10.00)

Verdict
=======

The sign-off run at 90e36c4 passed every check apart from ``record`` (stale
figures) and ``ir``. ``signoff run --record`` then wrote run 08's figures
(SIGNOFF OPEN), and ``make signoff`` at 9004fef, with every stage up to date,
ran the sign-off command and the own checks:

.. code-block:: text

   SIGNOFF OPEN chan (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   sign-off exit 0, own checks exit 0

The checks of that run, as printed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  crossings    8 of 8 items passed, 178 s
   PASS  bench        16 of 16 items passed, 226 s
   PASS  parasitics   3 of 3 items passed, 234 s
   PASS  electrical   19 of 19 items passed, 237 s
   PASS  corners      14 of 14 items passed, 250 s
   PASS  slack        54 of 54 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 484 s
   PASS  exceptions   3 of 3 items passed, 550 s
   PASS  constrained  26 of 26 items passed, 552 s
   PASS  clocks       24 of 24 items passed, 552 s
   PASS  sdc          30 of 30 items passed, 553 s
   PASS  equiv        6 of 6 items passed, 639 s
   PASS  gatesim      24 of 24 items passed, 767 s
   PASS  macros       15 of 15 items passed, 797 s
   PASS  power        4 of 4 items passed, 846 s
   PASS  routing      6 of 6 items passed, 957 s
   OPEN  ir           0 of 2 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1184 s
   PASS  mutants      2 of 2 items passed, 1226 s
   PASS  rtl          6 of 6 items passed, 1486 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

``lock`` is not applicable there because the checkout stood outside the
project's folder; ``signoff lock`` passes in the project. ``ir`` stays on the pending list as a 'tool:' row: signoff
adds [power.macro_mw] to the kit's fake Liberty macro power, so it judges
7.05 mW a register file and 4.99 mW a 256x64 against the specified 1.2 and
2.0 mW. The own check at the specified powers passes (section "Power grid").
``signoff run --release`` on the same database printed:

.. code-block:: text

   SIGNOFF FAIL chan (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults
