.. =============================================================================
.. r11_recovery.rst          Release 1.3: hold-cell and clock-power recovery
.. =============================================================================

=====================================================
Run 11: hold cells and clock power (release 1.3)
=====================================================

Run 11 changes the flow from the scan order to the post-route hold stage and
leaves the RTL frozen at ebc6386 (plan section 14). Every change was judged
on the tree database before any routing. The figures below come from
``make recovery-report`` (``scripts/report_recovery.tcl``), a read-only
report on a build folder's databases, unless another source is named.

Baseline: release 1.2
=====================

The baseline is run 10's build folder (release 1.2, made at 6d0b1fe from an
empty folder): its base database ``build/flow`` and sign-off's figures of
the ECO's database. The hold cells were counted by the stage whose database
first holds their name (``holdN`` from repair_timing, ``eco_hold*`` from the
post-route stage's top-up), and classed by the endpoint pins that they feed
through buffers, delay cells and logic:

.. code-block:: text

   stage        added   kept      scan_si macro_input      flop_d        port  ...       mixed
   tree          4374   4374         3796         241          64           0  ...         273
   grt             43     43           32           0          11           0  ...           0
   post_route     218    218          167          11          34           0  ...           6
   total                4635         3995         252         109           0  ...         279
   Hold cells in 6_final: 4635, 471.8 um2; by type: BUFx2_R 43, HB4xp67_R 4592

On the tree database (flow constraints, placement parasitics, FF), 2,398
endpoints were below the flow's 10 ps margin: 1,999 scan SI pins (worst
-39.2 ps), 365 macro data inputs (-24.5 ps) and 34 flop D pins (-34.1 ps,
the reset synchronizers' first stages behind their ports). The link of the
plan's example (RR-1), on that database:

.. code-block:: text

  182.5 ^ u_sched.g_parent[21].g_entry[1].lo_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   29.3  211.9 v u_sched.g_parent[21].g_entry[1].lo_q[9]$_DFF_P_/QN
    0.0  211.9 v u_sched.g_parent[23].g_entry[1].lo_q[9]$_DFF_P_/SI
  ...
    4.0  214.1 ^ u_sched.g_parent[23].g_entry[1].lo_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.0  222.1   clock uncertainty
  -13.2  208.9   clock reconvergence pessimism
    5.9  214.8   library hold time
         -2.9   slack (VIOLATED)

The capture clock arrives 31.6 ps after the launch clock before the credit
(clkbuf_leaf_21 against clkbuf_leaf_24 of the main tree, then two gates and
their BUFx24), so -2.9 ps stands.

The clock network of run 10's tree database (the same in its final one):

.. code-block:: text

  place  type            cells
  gate   ICGx1             149
  gated  BUFx12             44
  gated  BUFx24            617
  main   BUFx12            601
  main   BUFx24             83
  Buffers and gates: 495.7 um2; dummy loads (no output): 704, 54.9 um2
  Buffers by level (gated): L1:149 L2:468 L3:44
  Buffers by level (main):  L1:3 L2:11 L3:7 L4:33 L5:20 L6:32 L7:64 L8:514
  Registers below the 149 gates: 4385 (fewest 8, median 40, most 512)
  core_clk flops below a gate    4385 pins  min 325.1  mean 359.7  max 376.1  spread 51.0 ps
  core_clk flops outside gates   5863 pins  min 356.7  mean 367.7  max 399.4  spread 42.7 ps
  core_clk macros                  28 pins  min 380.3  mean 391.7  max 402.4  spread 22.1 ps

Arrivals are at SS, late, with placement parasitics. 4,385 of the 10,248
core_clk flops sit under a gate, not nearly all of them (RR-6). Power at TT
on ``test=workload`` from run 10's sign-off of the ECO's database: clock
network 8.74 mW, sequential 11.42, combinational 7.49 (27.65 together),
macros 110.56, in all 138.21 mW. Cell area 8,233.2 um2, 52,741 cells.

Budget a class
--------------

The 2,000-cell target was split by the classes above. The flop D and mixed
classes are not the object of any change and keep about their baseline;
the macro inputs get the macro clock point (RR-2); the scan links take the
rest.

===========  ========  ======
Class        Baseline  Budget
===========  ========  ======
scan SI      3,995     1,350
macro input  252       250
flop D       109       150
mixed        279       250
total        4,635     2,000
===========  ========  ======

Trials on the tree database
===========================

Each trial rebuilt the flow to the tree stage (``make cts``) in a copy of
the checkout, and ``make recovery-report`` with ``RECOVERY_STAGES="4_1_tree
4_cts"`` read it. "Ends" are the hold endpoints below 10 ps before repair
(FF, placement parasitics), "cells" the hold cells that the tree stage's
repair added, by class. Trials A to K were built with 4 threads from
synthesis on; trial I equals the 8-thread build of the same settings in
every figure shown. The power column is OpenROAD's report_power at TT on
the tree stage's database with its default activity (0.1 at the inputs),
not the workload, and serves only to compare the trials: clock network,
sequential and combinational, in mW.

=====  ==========================================  =====  =====  ==========================  ==========  ==================
Trial  Change (from the row named)                 Ends   Cells  Cells SI / macro / D / mix  Clock um2   Power clk/seq/comb
=====  ==========================================  =====  =====  ==========================  ==========  ==================
run10  release 1.2                                 2,398  4,374  3,796 / 241 / 64 / 273      495.7+54.9  11.23/18.40/52.58
S      run10 + scan order by clock                 720    1,206  673 / 250 / 57 / 226        495.7+54.9  11.45/13.80/24.39
A      S + buffers BUFx4 to BUFx12, BUFx12 root    546    1,166  642 / 269 / 40 / 215        349.3+96.1  10.58/15.54/33.98
B      S + BUFx8 only, BUFx12 root, no dummy load  545    1,147  628 / 265 / 38 / 216        345.9+0     8.74/15.55/33.98
C      S + BUFx12 only, BUFx12 root                556    1,131  624 / 250 / 40 / 217        355.2+54.9  10.13/13.80/24.38
E      C + macro clock one level up                184    811    627 / 118 / 42 / 24         355.2+54.9  10.14/13.80/24.35
G      C + no dummy loads                          597    1,086  565 / 252 / 52 / 217        355.7+0     9.51/13.80/24.39
H      C + leaf clusters of 30 within 60 um        476    1,108  642 / 237 / 46 / 183        258.4+22.5  6.71/13.51/22.56
I      H + macro clock one level up                210    743    640 / 41 / 50 / 12          258.4+22.5  6.72/13.51/22.52
J      I with clusters of 40 within 80 um          184    747    628 / 59 / 51 / 9           245.8+21.9  6.22/14.39/27.11
K      I + no dummy loads                          244    704    622 / 15 / 52 / 15          259.1+0     6.66/13.51/22.52
=====  ==========================================  =====  =====  ==========================  ==========  ==================

"Clock um2" is the clock buffers and gates plus the dummy loads. Reading
the trials:

- The scan order alone (S) took the SI endpoints from 1,999 to 304 and the
  tree stage's hold cells from 4,374 to 1,206. It left 806 links between
  clock groups (4,487 by location) and 951 between leaves of one group.
- BUFx8 leaves (A, B) cost more at the flops than they saved in the tree:
  the slower clock edges raised sequential and combinational power by 1.7
  and 9.6 mW at the default activity. Dropping the dummy loads (B, G, K)
  let the flops under the gates arrive up to 84 ps apart (G) and left more
  endpoints short.
- The macro clock point one level up (E, I) took the macro inputs below the
  margin from 379 to 6 and then none, and the macro-class cells from about
  250 to 41 (RR-2).
- Leaf clusters of 30 within 60 um (H) halved the main tree's buffers (694
  to 307) and cut the clock network's power by a third; 40 within 80 um (J)
  saved another 0.5 mW in the tree and cost 5.3 mW at the flops.
- I was taken. Its tree: 149 ICGx1, 633 BUFx12 under the gates and 307 on
  the main tree, 257 dummy loads; flops under the gates arrive at 341.0 ps
  on average and outside them at 355.3 ps (SS, late), the macros at
  326.9 ps. Its setup before repair at SS: from the state macros' read
  data +601.1 ps (run 10: +543.9), into their inputs +219.1 ps (+249.9),
  block +143.6 ps (+144.0), all on the tree database.

The notch guard band
====================

The first full build of trial I's settings (commit 7985ee1, in a scratch
folder from the run 10 stages up to the chains) routed the die with one
violation left after 60 iterations, and the post-route stage, which routes
the whole die again, stopped on the same one:

.. code-block:: text

   violation type: Metal Spacing
       srcs: obstruction: ... net:clknet_leaf_141_core_clk_regs
       bbox = (171.5990, 47.8620) - (171.6120, 47.8800) on Layer M2
   Error: 5_3_eco.tcl, 260 detailed routing ended with 1 violations

x = 171.612 um is the notch's left side. Leaf net 141 took flops on both
sides of the notch's corner (x 159 to 170 um below the notch's top, and x
178 to 202 um above it), which a cluster of up to 60 um allows, and its wire
ran down the 1.08 um margin beside the notch, where no cell stands. A band
of routing obstructions 0.216 um wide inside the margin, on every routing
layer (5f95f92), then shorted with the wires of the smp\_ pins, which stand
on the notch's side on M4:

.. code-block:: text

   violation type: Short
       srcs: obstruction: ... net:smp_data[0]
       bbox = (171.3960, 3.1200) - (171.4120, 3.1440) on Layer M4

(23 such shorts in the first passes; that build was stopped). The band
stays on M1 to M3 only (ce0290f), where the first violation was, and with
it detailed routing converged to 0 violations and the post-route stage
routed clean.

First full build
================

The first full build (flow at ce0290f with the report of 5e69aa8, in a
scratch clone whose stages up to the chains were copied from run 10, which
has the same inputs there) ran ``make signoff`` through both sign-offs. It
is not the release run; it decided three changes. Its figures against
release 1.2 (sign-off's, TT power on ``test=workload``):

=========================  =============  =============  =============
Figure                     Release 1.2    Base           ECO
=========================  =============  =============  =============
Cells (placed)             52,741         48,144         48,164
Cell area (um2)            8,233.2        7,581.1        7,584.5
Hold cells (all stages)    4,635          910            910
Wire (um)                  292,454        295,094        295,321
Clock network power (mW)   8.74           5.04           5.04
Sequential power (mW)      11.42          11.40          11.40
Combinational power (mW)   7.49           7.36           7.37
Logic and clock (mW)       27.65          23.80          23.81
Total power (mW)           138.21         134.36         134.37
Setup SS func/mbist (ps)   +26.0          +91.0          +25.3
Setup SS shift (ps)        +157.9         +151.9         +151.9
Hold FF, every mode (ps)   +10.5          +11.0          +10.9
IR drop, sign-off          1.71%          1.93%          1.93%
=========================  =============  =============  =============

Its hold cells by stage and class (base database):

.. code-block:: text

   stage        added   kept      scan_si macro_input      flop_d  ...       mixed
   tree           743    743          640          41          50  ...          12
   grt             30     30           14           6           7  ...           3
   post_route     137    137           76          46           6  ...           9
   total                 910          730          93          63  ...          24
   Hold cells in 6_final: 910, 92.9 um2; by type: HB4xp67_R 910

Every class is within its budget (scan SI 730 of 1,350, macro input 93 of
250, flop D 63 of 150, mixed 24 of 250). Sign-off failed on three items
besides the record, whose figures had moved as intended:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed
           fail slew/func/TT: 71.126 ps (at most 60), u_engine_b.pair1_q[20]$_SDFF_PP0_/CLK; 6 of 10349 pins over
   FAIL  goals        14 of 16 items passed            (ECO only)
           setup_slack_func_SS_ns: 0.025283 (at least 0.026)
           setup_slack_mbist_SS_ns: 0.025283 (at least 0.026)

- Clock slew: the 6 flops sit on leaf nets of 30 flops over about 57 x
  26 um (clknet_leaf_80 and two others), which the clusters of up to 60 um
  allow. Release 1.2's tree read at most 49.5 ps at the slow corner with
  placement parasitics, this one 73.9 ps at the same flop that sign-off
  named. Clusters of 50 um gave the same tree; clusters of 40 um left 1 flop
  over 60 ps and put a flop straight onto a 75 um branch net (93.7 ps). The
  fix splits each leaf whose far flops read above 50 ps there (c1030de):
  7 splits on the tree database, slowest edge 49.7 ps.
- ECO setup: the stage-4 path went from +158.8 ps before the edit to
  -24.3 ps after placement, +5.8 ps after routing, and +25.3 ps after 20
  swaps (15 start cells, 5 new cells), where the swap stage stopped at its
  target of 20 ps. The new cells are now SLVT (c1030de) and the swaps stop
  at 27 ps (53f907b).
- The own check-final stopped in this scratch build because the copied
  stages had left out the floorplan's area report; the other own checks
  passed on both databases and each bad input failed as it must.

Run 11: one make signoff from an empty folder
=============================================

``make signoff`` at commit 53f907b in a fresh clone with the shared lock
beside it, an empty build folder and an empty HOME, on an otherwise idle
15-core machine (8 threads a stage, 12 for both detailed routings), took
81 minutes (01:41:35 to 03:02:39 UTC) and ended with exit 2:

.. code-block:: text

   SIGNOFF FAIL chan (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off exit 1, own checks exit 0, recovery report exit 0
   SIGNOFF FAIL chan_eco (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults
   ECO sign-off exit 1, own checks exit 0
   base exit 2, ECO exit 2

The lock passed in both, the clock slew passed (4 leaf splits, slowest edge
49.6 ps at the slow corner before routing), every own check passed on both
databases and each bad input failed as it must. The ECO needed no threshold
swap: with SLVT cells its stage-4 path went from +159.1 ps before the edit
to +5.9 ps after placement and +29.8 ps after routing; frozen: 20 cells
added, 0 removed, 0 moved, 0 resized, 66 nets routed again. The two
failures:

.. code-block:: text

   FAIL  goals        8 of 11 items passed     (base; the ECO: 13 of 16)
           hold_slack_func_FF_ns: 0.005171 (at least 0.01)    (ECO: 0.005272)
           hold_slack_mbist_FF_ns, hold_slack_shift_FF_ns: the same
   FAIL  record       16 of 17 items passed
           listed: 1 figures are not in runs/signoff.csv (--record writes them): logic_clock_power_mw

- Hold at FF: sign-off's worst hold path is scan_in[2] into the SI of
  ``u_corner.bank_data_q[3][58]``, the first flop of chain 2, at +5.2 ps.
  The flow's own timing of the same database, mode and corner
  (``flow/stages/timing.tcl``, one corner a session) gives +11.3 ps on the
  same path and +10.5 ps at worst. The paths are equal up to the input
  delay's reference: sign-off's ``at_mean_arrival`` took
  ``u_engine_a.sum_re_q[10]/CLK`` (154.8 ps at FF), the flow's session
  ``_78681_/CLK`` (160.9 ps). Sign-off reads the SPEF before the
  constraints (its ``sta.tcl``), and the flow reads the constraints before
  the SPEF, so the flow chose the mean register without the routed
  parasitics. Up to release 1.2 no port path was the worst hold path, and
  the two agreed. The post-route hold stage and the flow's timing reports
  now read the parasitics before the constraints, as sign-off does. With
  that order the timing report of run 11's database (func, FF) reads hold
  WNS +5.2 ps and setup WNS +340.9 ps, sign-off's figures, with
  ``u_engine_a.sum_re_q[10]/CLK`` as the reference. The post-route stage
  has not yet run with the change.
- Record: the power goal's figure ``logic_clock_power_mw`` is a figure of
  the run and must be written with ``--record`` as well; the recording runs
  used ``--only`` without the goals.

Figures of run 11 against release 1.2 (sign-off's; power at TT on
``test=workload``):

=========================  =============  =============  =============
Figure                     Release 1.2    Run 11 base    Run 11 ECO
=========================  =============  =============  =============
Cells (placed)             52,741         48,154         48,174
Cell area (um2)            8,233.2        7,582.8        7,586.2
Hold cells (all stages)    4,635          915            915
Clock buffers              700 BUFx24,    944 BUFx12     944 BUFx12
                           645 BUFx12
Dummy loads                704            257            257
Wire (um)                  292,454        295,027        295,250
Clock network power (mW)   8.74           5.07           5.07
Sequential power (mW)      11.42          11.40          11.40
Combinational power (mW)   7.49           7.36           7.37
Logic and clock (mW)       27.65          23.83          23.85
Total power (mW)           138.21         134.40         134.41
Setup SS func/mbist (ps)   +26.0          +90.2          +29.8
Setup TT / FF func (ps)    +298.8/+344.4  +301.7/+340.9  +301.7/+340.7
Setup SS shift (ps)        +157.9         +130.2         +130.2
Hold SS / TT (ps)          +22.1/+15.3    +27.1/+16.9    +27.1/+16.9
Hold FF, every mode (ps)   +10.5          +5.2           +5.3
IR drop, sign-off          1.71%          1.92%          1.92%
=========================  =============  =============  =============

Hold cells by stage and class on run 11's base database:

.. code-block:: text

   stage        added   kept      scan_si macro_input      flop_d  ...       mixed
   tree           746    746          643          41          52  ...          10
   grt             33     33           25           4           2  ...           2
   post_route     136    136           76          43           3  ...          14
   total                 915          744          88          57  ...          26
   Hold cells in 6_final: 915, 93.4 um2; by type: HB4xp67_R 915

Cell area, logic and clock power, hold cells and setup at SS meet the job's
targets; hold at FF does not (+5.2 ps against +10 ps), so release 1.3 is not
declared. The routed picture of run 11's ECO database is
``runs/chan_r11_eco_routed.png``.
