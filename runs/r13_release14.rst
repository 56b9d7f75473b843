.. =============================================================================
.. r13_release14.rst          Release 1.4: the split tree drains
.. =============================================================================

=====================================================
Runs 13 and 14: level pointers and release 1.4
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

Not run: a clean make signoff at 2cf9611, ``signoff run --release`` (the
pending rows keep it open), the hand-off views and the timing-model check
of run 14's database.
