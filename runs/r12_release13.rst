.. =============================================================================
.. r12_release13.rst          Release 1.3: routed hold at FF and the release run
.. =============================================================================

=====================================================
Run 12: routed hold at FF and release 1.3
=====================================================

Run 11 (runs/r11_recovery.rst) met the recovery's area, power, hold-cell and
setup targets but read hold +5.2 ps at FF in sign-off, against the goal of
+10 ps, and its record lacked the power goal's figure. Run 12 is the clean
run of the fix. The figures below are sign-off's unless another source is
named; power is at TT on ``test=workload``.

The cause and the fix
=====================

Sign-off reads the routed SPEF before the SDC, so ``at_mean_arrival`` picks
the ports' reference registers with the routed parasitics; run 11's
post-route stage read the SDC first and took another register (6.1 ps later
at FF), so its repair saw +11.3 ps on a scan_in path that sign-off read at
+5.2 ps. Commit a268314 makes the post-route stage (``flow/stages/5_3_eco.tcl``)
and the flow's timing report (``flow/stages/timing.tcl``) read the SPEF, then
the SDC, then the SPEF again. The tree and global-route
stages keep their order: they time placement parasitics, and the post-route
stage is the last hold repair.

Rebuild from the post-route stage
=================================

Run 11's build folder was copied into a scratch clone at 8b884ce (a268314
plus a README line), whose only changed flow inputs are the post-route stage
and the timing report, and ``make final`` then ``make eco-layout`` rebuilt
from the post-route stage (content stamps; every earlier stage was up to
date). The post-route stage's report:

.. code-block:: text

   Corner    Setup before   Setup after   Hold before    Hold after
   slow              90.2          90.2          10.1          27.1
   typical          304.2         304.0          10.8          16.9
   fast             342.8         342.5           4.5          10.5

   Cells added 139, nets routed again 279, router violations 0
   [INFO RSZ-0046] Found 142 endpoints with hold violations.   (run 11: 138)

Its "hold before" at FF is now +4.5 ps (run 11's stage read the same
database at +10.5 ps before repair, with the other reference register).
``signoff run signoff/chan.toml --only placement,routing,power,slack,
constrained,exceptions,sdc,goals --record`` on the rebuilt base read hold
+10.45 ps at FF in every mode (``u_requant.tag3_q[3]`` D), setup +90.2 ps at
SS, and the same on ``signoff/chan_eco.toml`` gave +10.31 ps and +29.8 ps;
both wrote their figures, ``logic_clock_power_mw`` among them (23.83 and
23.85 mW), into runs/signoff.csv, committed as db9b115. Their goals items
listed as errors only the figures that the selected checks do not measure
(bench and frozen figures). This rebuild decided that a clean run was
worth its time; it is not the release run.

Run 12: one make signoff from an empty folder
=============================================

``make signoff`` at commit db9b115 in a fresh clone with the shared lock
beside it, an empty build folder and an empty HOME, on an otherwise idle
15-core machine (8 threads a stage, 12 for both detailed routings), took
95.6 minutes (04:46:27 to 06:22:04 UTC) and ended with exit 0. A first start
eight seconds earlier had run make under ``env -i``, which also cleared the
flow's FLOW_HOME; it stopped in synthesis after one second, the build
folder was emptied and the run started again with only HOME changed. The
base reached its GDS at 05:30:37 (44 minutes) and the ECO its GDS at
05:56:30. Every stage up to detailed routing printed what run 11's did.

.. code-block:: text

   SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off exit 0, own checks exit 0, recovery report exit 0
   SIGNOFF PASS chan_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ECO sign-off exit 0, own checks exit 0
   base exit 0, ECO exit 0

The lock passed in both configurations, goals passed (11 of 11 on the base,
16 of 16 on the ECO), the record passed (18 of 18 in both), and every own
check passed on both databases with each bad input failing as it must
(outline, scan link, four-state reset, both state-latency cases, tripled
IR power). The post-route stage's report equals the rebuild's above
(hold after repair +27.1/+16.9/+10.5 ps at SS/TT/FF, 139 cells, 279 nets).
The ECO needed no threshold swap: its stage-4 path went from +159.1 ps
before the edit to +5.9 ps after placement and +29.8 ps after routing;
frozen: 20 cells added, 0 removed, 0 moved, 0 resized, 66 nets routed
again. Sign-off's worst paths on the ECO's database:

.. code-block:: text

   setup/func/SS  0.029774 ns  u_requant.partial_q[0][47]$_SDFF_PP0_/QN to requant_sat$_SDFF_PP0_/D
   hold/func/FF   0.010309 ns  u_requant.tag2_q[3]$_SDFF_PP0_/QN to u_requant.tag3_q[3]$_SDFF_PP0_/D
   setup/shift/SS 0.13016 ns   u_ring.addr_q[5]$_SDFFCE_PN0P_/QN to u_regs.g_gain[29].u_gate.u_icg/ENA
   hold/shift/FF  0.010309 ns  (the same path as func)

Hold cells by stage and class on run 12's base database (``make
recovery-report``):

.. code-block:: text

   stage        added   kept      scan_si macro_input      flop_d  ...       mixed
   tree           746    746          643          41          52  ...          10
   grt             33     33           25           4           2  ...           2
   post_route     139    139           78          43           3  ...          15
   total                 918          746          88          57  ...          27
   Hold cells in 6_final: 918, 93.7 um2; by type: HB4xp67_R 918

   Clock network of 6_final: ICGx1 149, BUFx12 633 gated and 311 main,
   259.3 um2 of buffers and gates, 257 dummy loads (22.5 um2)

Figures against release 1.2 and run 11 (sign-off's; power at TT on
``test=workload``):

=========================  =============  =============  =============  =============
Figure                     Release 1.2    Run 11 ECO     Run 12 base    Run 12 ECO
=========================  =============  =============  =============  =============
Cells (placed)             52,741         48,174         48,157         48,177
Cell area (um2)            8,233.2        7,586.2        7,583.1        7,586.5
Hold cells (all stages)    4,635          915            918            918
Clock buffers              700 BUFx24,    944 BUFx12     944 BUFx12     944 BUFx12
                           645 BUFx12
Wire (um)                  292,454        295,250        295,029        295,251
Clock network power (mW)   8.74           5.07           5.07           5.07
Sequential power (mW)      11.42          11.40          11.40          11.40
Combinational power (mW)   7.49           7.37           7.36           7.37
Logic and clock (mW)       27.65          23.85          23.83          23.85
Total power (mW)           138.21         134.41         134.40         134.41
Setup SS func/mbist (ps)   +26.0          +29.8          +90.2          +29.8
Setup TT / FF func (ps)    +298.8/+344.4  +301.7/+340.7  +301.7/+340.9  +301.7/+340.7
Setup SS shift (ps)        +157.9         +130.2         +130.2         +130.2
Hold SS / TT (ps)          +22.1/+15.3    +27.1/+16.9    +27.1/+16.9    +27.1/+16.9
Hold FF, every mode (ps)   +10.5          +5.3           +10.5          +10.3
IR drop, sign-off          1.71%          1.92%          1.92%          1.92%
Own IR VDD / VSS           1.05%/1.05%    1.47%/1.69%    1.47%/1.69%    1.47%/1.69%
SLVT (own check)           0.7%           0.3%           0.3% (146)     0.3% (166)
=========================  =============  =============  =============  =============

Release run and views
=====================

``signoff run signoff/chan_eco.toml --release --out <folder of its own>`` on
run 12's ECO database, in the same clone, printed

.. code-block:: text

   SIGNOFF PASS chan_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same figures as run 12's sign-off. ``make eco-views`` then wrote
the hand-off views from the ECO's database (chan.lef with 116 signal pins,
chan.v with 48,195 instances, one extraction as three SPEF files, the SDC
and model SDC of each mode, func and shift models at each corner with early
twins, and the chain listing of 16 chains, 10,337 scan flops and 2 lockup
latches). ``make eco-check-timing-model`` printed 49 PASS lines and no
FAIL (every group of func, mbist and shift within 1 ps at SS and FF), and
``make eco-check-timing-model-fail`` failed on its bad model as it must:

.. code-block:: text

   FAIL  timing_model  func   fast  smp_*   23 ports  setup 92 arcs -30.5 (-0.00), hold 92 arcs 116.5 (-10.00)
   check_timing_model failed on the changed arc, as it must

The models' clock tree paths (nominal, rising and falling together):
core_clk 195.2 to 278.2 ps slow and 124.2 to 178.5 ps fast, ring_clk 56.0
to 62.4 ps slow and 34.7 to 39.1 ps fast.

Release 1.3 is declared at db9b115. The routed pictures of run 12 are
``runs/chan_routed.png`` (base) and ``runs/chan_eco_routed.png`` (ECO).
