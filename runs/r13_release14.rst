.. =============================================================================
.. r13_release14.rst          Release 1.4: the split tree drains
.. =============================================================================

=====================================================
Runs 13 to 16: level pointers and release 1.4
=====================================================

Releases 1.1 to 1.3 keep a frame in the block when the input stops, and let
its last bin leave up to 4,573 cycles after its last sample when the input
slows (review row DR-15). Release 1.4 adds the level pointers of the split
schedule (plan section 3.4) and is laid out anew from ``rtl/``. Figures are
sign-off's unless another source is named; power is at TT on
``test=workload``.

1 Cause and fix
===============

The split scheduler issued every visit on an input tick, and the slot table
places the level-2 to level-4 visits that make a frame's last level-4
samples about 100 ticks after the frame's last sample. With the input
stopped those visits never issued, so the corner-turn half never filled.
The project's drain run played the owed ticks and could not see it. The
bench patch ``eco/04_drain_bench.patch`` adds the tests stop and rate, which
failed on the tick-only schedule:

.. code-block:: text

   BENCH FAIL stop @28992410: stop: frame 0 has 0 of 4096 bins 5120 cycles after its last sample
   BENCH FAIL rate @98154028: rate: frame 0 left 4387 cycles after its last sample, over 4352
   BENCH FAIL rate @98154028: rate: frame 1 left 4527 cycles after its last sample, over 4352
   BENCH FAIL rate @98154028: rate: frame 2 left 4595 cycles after its last sample, over 4352

Levels 2 to 4 now walk the slot table with pointers that run ahead of the
tick position to visits whose operands have landed (commit 9b6e86c). The
schedule model runs them cycle by cycle (``simulate_pointers``, 478eef6)
and found no fault in its six input cases. ``make eco-bench-unmended-fail``
holds stop and rate to failing on the tick-only schedule.

2 Trials
========

The following table gives the trials that changed the RTL or the flow
before run 13. Each was a ``make`` from an empty build folder in a clean
clone, stopped once its figure was read.

===========  ============  ========================================  =====================================================
Commit       Stage read    Worst setup at SS                         Change that followed
===========  ============  ========================================  =====================================================
9b6e86c      global route  +25.9 ps on ``b_issue_tag[6]``            table entries of the pointers in flops, window
                                                                     number without the move (404dfec)
404dfec      global route  +2.4 ps on ``u_fft.stage3_im[3]``         base configuration's mutants 80% (24 of 30, limit
                           (-43.9 before repair)                     85%): one design laid out from ``rtl/`` with the
                                                                     requantizer change (6cb2c72)
6cb2c72      global route  +8.7 ps on the level-2 read flags         FIFO readiness in flops (a7205be)
                           (+11.7 before repair)
a7205be      global route  +3.2 ps on ``u_requant.active_gain_q``    setup repair to 40 ps after the tree and after
                           (-2.9 before repair)                      global routing (49f3b61)
===========  ============  ========================================  =====================================================

A clean CI run of 0e8fef3 failed the branch-state latency check, whose run
stopped 64 cycles after the last sample while the pointers still issued
owed visits, and which required a visit in flight at each event in every
seed (49f3b61 drains 256 cycles and requires it in some seed). A clean CI
run of 49f3b61 failed the floorplan check on the starting utilization:

.. code-block:: text

   FAIL  utilization    synthesized cells and macros 13724.5 um2 over the L's 25171.3 um2: 54.5%, one rail pair lower 55.0% (target 54%)

The pointers and the requantizer change add 151 um2 to the 13,573.2 um2
that fixed the outline at the freeze. Another rail pair would take the die
to about 30,300 um2, over the locked limit of 30,060, so the miss is listed
in signoff/pending and the floorplan check reports it as open.

3 Run 13
========

Run 13 is ``make signoff`` from an empty build folder at 49f3b61, in a clean
clone with the shared lock beside it and an empty HOME. It ran from 18:39
to 19:38 UTC. Its post-route stage read:

.. code-block:: text

   Corner    Setup before   Setup after   Hold before    Hold after
   slow              76.3          76.3          19.7          24.6
   typical          319.9         320.2           9.9          17.5
   fast             358.7         359.3          -0.8          10.7

Sign-off ended ``SIGNOFF FAIL chan (not signed off): 27 passed; failed:
electrical, record``. The record item compared with release 1.3's figures.
The electrical item read ``port_buffers: 1 ports meet logic with no buffer or
pad between: core_rst_n``: the pointers' run condition used the synchronized
core reset, which in test mode is the pin through the bypass mux, and
synthesis merged that mux into the pointer logic. Commit b307df9 takes the
reset out of the condition (restart alone, as at 404dfec) and records run
13's figures with ``signoff run --record`` (placement, routing, power, slack,
constraints, exceptions, SDC and goals, then size). The own checks failed
only the utilization item, before signoff/pending listed it.

4 Run 14
========

Run 14 is ``make signoff`` from an empty build folder at b307df9, in a clean
clone with the shared lock beside it and an empty HOME, from 19:48 to 20:58
UTC (8 threads a stage, 12 for detailed routing and the post-route stage).
Its post-route stage read:

.. code-block:: text

   Corner    Setup before   Setup after   Hold before    Hold after
   slow              98.9          99.0          25.2          30.7
   typical          297.6         297.6           8.0          17.5
   fast             336.6         336.6          -7.9          10.7

Sign-off ended as follows.

.. code-block:: text

   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 7658.3, recorded as 7937.6 (within 159)
           fail setup_slack_ns: 0.099035, recorded as 0.076337 (within 0.0188)
           fail wire_length_um: 2.8995e+05, recorded as 3.0282e+05 (within 6.06e+03)
   SIGNOFF FAIL chan (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Run 13's netlist differs from run 14's in the pointers' run condition, and
the placement and routing moved with it: 913 fewer synthesized cells, 279
um2 less cell area and 23 ps more setup at SS. Commit 2cf9611 records run
14's figures. Every own check passed and each bad input failed as it must,
but two items:

.. code-block:: text

   OPEN  utilization    synthesized cells and macros 13662.8 um2 over the L's 25171.3 um2: 54.3%, one rail pair lower 54.7% (target 54%) (signoff/pending)
   RESETX port bin_valid early 3 checked 4766 busy 4601 unknown 4547 first 223 last 4769
   RESETX result FAIL

The four-state run of run 13's netlist passed. A monitor on run 14's
netlist (not committed) found bits of the level-4 pointer's ahead counter
unknown at cycle 64, inside the clear pass, and the first unknown engine-B
issue at cycle 169, when the samples start. The counter's flops have no
reset cell; synthesis folded the reset into their D and enable logic. The
equivalence check proves the netlist equal to the RTL, whose reset clears
the counter, so the miss reads as four-state pessimism of that logic. The
next commit adds the unit's own reset register to the pointers' run
condition (a term that changes no register, since every one is reset in
those cycles); its synthesized netlist passes the four-state run ("every
output known from the 4th edge after reset, through 4341 samples, 65 bins
and 3 ring packets") and the bad flop still fails it. That RTL has not been
laid out.

The following table gives run 14 against release 1.3 (sign-off's figures).

=====================================  ======================  ======================
Figure                                 Release 1.3 (run 12)    Run 14
=====================================  ======================  ======================
Setup at SS, func / shift              +29.8 / +130.2 ps       +99.0 / +144.5 ps
Hold at FF, every mode                 +10.3 ps                +10.7 ps
Placed cells, cell area                48,177, 7,586.5 um2     48,313, 7,658.3 um2
Hold cells (recovery report)           918                     655
Clock + sequential + combinational     23.85 mW                24.09 mW
Power                                  134.41 mW               134.65 mW
IR drop                                1.92%                   1.71%
Wire                                   295,251 um              289,948 um
Synthesized cells (sign-off)           44,600 (patched copy)   45,592
=====================================  ======================  ======================

After the record, ``signoff run signoff/chan.toml`` on run 14's database at
2cf9611 printed ``SIGNOFF PASS chan: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. It is a second sign-off of the same
database, not a clean run.

Run 14's database was not released: main's RTL changed after it (commit
b299c67, below), so no views were written from it.

5 Run 15
========

Run 15 is ``make signoff`` from an empty build folder at d945b0b (the RTL of
b299c67), in a clean clone with the shared lock beside it and an empty HOME,
from 22:02 to 23:05 UTC, with the thread counts of run 14. Its post-route
stage read:

.. code-block:: text

   Corner    Setup before   Setup after   Hold before    Hold after
   slow              54.4          54.5          20.6          23.0
   typical          314.2         314.2          13.7          15.6
   fast             348.4         348.4           3.6          11.0

Global routing left no overflow (M2 46.1%, M3 43.6% used) and detailed
routing 0 violations after 9,600 markers in its first pass. Sign-off ended:

.. code-block:: text

   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 7887.3, recorded as 7658.3 (within 153)
           fail setup_slack_ns: 0.054477, recorded as 0.099035 (within 0.0188)
           fail wire_length_um: 2.9593e+05, recorded as 2.8995e+05 (within 5.8e+03)
   SIGNOFF FAIL chan (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off exit 1, own checks exit 0, recovery report exit 0

The record compared run 15 with run 14's figures. The reset term moved
synthesis (46,098 cells against 45,592) and with it placement and routing:
229 um2 more cell area, 6,000 um more wire and 44.5 ps less setup at SS,
whose worst path is now an engine-A butterfly register
(``u_engine_a.read_data_q[100]`` to ``difference_im_q[2][9]``), against the
own goal of +26.0 ps. Every own check passed, the four-state reset run on
run 15's synthesized netlist among them ("every output known from the 4th
edge after reset, through 4341 samples, 65 bins and 3 ring packets"), and
each bad input failed as it must. The floorplan check reported the starting
utilization as open:

.. code-block:: text

   OPEN  utilization    synthesized cells and macros 13692.1 um2 over the L's 25171.3 um2: 54.4%, one rail pair lower 54.8% (target 54%) (signoff/pending)

``signoff run signoff/chan.toml --record`` on run 15's database wrote its
figures into runs/signoff.csv (``SIGNOFF PASS chan: 28 passed``), committed
as f25b19d.

6 Run 16 and release 1.4
========================

Run 16 is ``make signoff`` from an empty build folder at f25b19d, in a
clean clone with an empty HOME, from 23:16 to 00:16 UTC. Its synthesized
netlist, routed database and 6_final.odb equal run 15's byte for byte, and
its post-route stage read the same figures. It ended:

.. code-block:: text

   SIGNOFF PASS chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  utilization    synthesized cells and macros 13692.1 um2 over the L's 25171.3 um2: 54.4%, one rail pair lower 54.8% (target 54%) (signoff/pending)
   sign-off exit 0, own checks exit 0, recovery report exit 0

``signoff run signoff/chan.toml --release --out <folder of its own>`` on
run 16's database, in the same clone, printed the same verdict with 18 of
18 record items. ``make views`` then wrote the hand-off views (chan.lef with
116 signal pins, chan.v with 49,614 instances, one extraction as three SPEF
files, the SDC and model SDC of each mode, the models with their early
twins, and the chain listing of 16 chains, 10,569 scan flops and 2 lockup
latches). ``make check-timing-model`` printed 49 PASS lines and no FAIL,
ending ``every group within 1.0 ps at func_slow, func_fast, mbist_slow,
mbist_fast, shift_slow, shift_fast``, and ``make check-timing-model-fail``
failed as it must:

.. code-block:: text

   FAIL  timing_model  func   fast  smp_*                23 ports  setup 92 arcs -31.1 (+0.00), hold 92 arcs 120.4 (-10.00)
   check_timing_model failed on the changed arc, as it must

The following table gives release 1.4 against release 1.3 (sign-off's
figures; hold cells from the recovery report, SLVT, scan and the own IR
figures from the own checks).

=====================================  ======================  ======================
Figure                                 Release 1.3 (run 12)    Release 1.4 (run 16)
=====================================  ======================  ======================
Setup at SS, func / shift              +29.8 / +130.2 ps       +54.5 / +101.5 ps
Setup at TT / FF, func                 +301.7 / +340.7 ps      +314.0 / +348.0 ps
Hold at SS / TT / FF, every mode       +27.1 / +16.9 / +10.3   +23.0 / +15.6 / +11.0
Placed cells, cell area                48,177, 7,586.5 um2     49,596, 7,887.3 um2
Hold cells (recovery report)           918                     671
Clock + sequential + combinational     23.85 mW                24.09 mW
Power                                  134.41 mW               134.64 mW
IR drop, sign-off / own VDD, VSS       1.92% / 1.47%, 1.69%    1.71% / 1.03%, 1.11%
SLVT (own check)                       0.3% (166)              0.3% (160)
Wire                                   295,251 um              295,933 um
Synthesized cells (sign-off)           44,600 (patched copy)   46,098
Scan                                   16 x 646 to 647         16 x 660 to 661
Mutants, all / control                 27 of 30, 17 of 20      26 of 30, 16 of 20
=====================================  ======================  ======================

The models' clock tree paths (nominal, rising and falling together):
core_clk 189.8 to 278.0 ps slow and 118.0 to 178.0 ps fast, ring_clk 55.7
to 62.6 ps slow and 34.6 to 39.5 ps fast. Release 1.4 is declared at
f25b19d. Its routed picture is ``runs/chan_routed.png``.

Not done: the timing models were not used at a top, and the typical models
are not checked. The starting utilization stays open (signoff/pending).
