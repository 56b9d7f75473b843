.. =============================================================================
.. design_review.rst          Design review findings and their covers
.. =============================================================================

==================================
Livingstonite-CHAN design review
==================================

1 Findings
==========

The plan was reviewed against the requirements by reading alone, and each
finding came with a failing case. The following table keeps each finding with
its severity, the fix that the specification now holds (or the reason for
none), and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``), model checks by their script.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Level-1 results land by cycles while slots count ticks, so an input gap
       leaves more half-pair samples alive than the buffers hold, and level-3
       slots can mix two periods.
     - serious
     - Engines run free with a fixed latency, every edge has a three-entry
       FIFO, and the slot table is proved in ticks (use before landing,
       overwrite before use) for a range of latencies. Tick gating of later
       stages was dropped (see SR-3).
     - ``model/sched_table.py`` checks and its cycle-level gap simulation;
       ``test=workload`` (three frames, every subband); ``test=gaps``
   * - DR-2
     - Filter state is never cleared, so the first frame after a reset differs
       from the model.
     - serious
     - A 64-cycle clear pass writes zero into every state and FFT delay word
       after every core reset and BIST run.
     - ``test=core_reset``; gate simulation from random and all-ones fill
   * - DR-3
     - A core reset during a register access repeats or loses it.
     - serious
     - The core ignores a request after its reset until it has seen it low
       and executes nothing while core-ready is low; the ring side raises it
       only with core-ready high and the acknowledge low, and answers not
       ready otherwise; a broadcast start is held.
     - ``test=core_reset``, ``test=bist_traffic``
   * - DR-4
     - BIST in mid-traffic mislabels the streams and sends pattern data as
       bins.
     - serious
     - The end of BIST runs the clean start; wrong tags are discarded until
       the rotation matches.
     - ``test=bist_traffic``, ``test=gaps``
   * - DR-5
     - A ring reset cuts a packet and the next slave decodes the tail.
     - serious
     - After its reset a slave forwards and decodes nothing until it has seen
       ring_in_valid low; a run that ends before byte 3 executes nothing.
     - ``test=ring_reset``
   * - DR-6
     - Shift mode times the crossings across trees that differ by about
       250 ps.
     - serious
     - Crossings keep their set_max_delay and set_false_path -hold in every
       mode; hold repair runs with scan_en free.
     - ``signoff run --only timing`` in shift; the crossings check in all
       modes
   * - DR-7
     - The BIST addresses alias in the 32- and 64-word macros, so every good
       small macro fails.
     - serious
     - Each collar qualifies writes and compares by the address bits above
       its depth.
     - ``test=mbist``; ``test=mbist_fault`` with one faulty macro (twice)
       and with a bridge fault in every macro
   * - DR-8
     - The FFT region does not fit between the bank rows.
     - serious
     - FFT region from x = 0 to 0.55 W between y = 44 um and H - 44 um, its
       32x46 exempt from the flush rule.
     - first placement run in runs/ (density map)
   * - DR-9
     - Branch state was one sample too large.
     - minor
     - (N-1)/2 odd-phase and (N-3)/4 even-phase samples.
     - ``model/test_model.py`` state layout; ``test=workload``
   * - DR-10
     - M8 cannot reach M6, both horizontal.
     - minor
     - Sparse vertical M7 straps under the M9 straps.
     - first IR drop run in runs/
   * - DR-11
     - Pass/fail bits were fixed at 18.
     - minor
     - Sized from the macro count with room for 22.
     - ``test=regs``, ``test=mbist``
   * - DR-12
     - Cell growth arithmetic was off.
     - minor
     - Tap count set from the first synthesis and placement counts.
     - synthesis and placement records in runs/
   * - DR-13
     - Read pad bytes ignore the previous access's return to zero.
     - minor
     - Pad bytes cover one full handshake plus the round trip, else busy.
     - ``test=regs`` (write then read back to back)
   * - DR-14
     - Gain and FFT scaling writes change a frame in flight.
     - minor
     - Gains load at a corner-turn frame boundary; the scaling word travels
       with the frame (see SR-6).
     - ``test=fft_scaling``
   * - DR-15
     - The last frame stays in the block when the input stops. The FFT
       drains by itself (see SR-2), but the split schedule issued every
       visit on an input tick, and the level-2 to level-4 visits that make a
       frame's last level-4 samples lie about 100 ticks after its last
       sample, so the corner-turn half never filled. At half or quarter rate
       the last bin left up to 4,573 cycles after the frame's last sample.
     - serious
     - Levels 2 to 4 each walk the slot table with a pointer of their own,
       which runs ahead of the tick position, one slot a cycle, to visits
       whose operands have landed (plan section 3.4). Every frame's last bin
       leaves at most 4,096 + 256 cycles after that frame's last sample.
     - ``test=stop`` and ``test=rate`` in the drain and gaps run of the
       patched bench; ``level_pointers_drain_every_frame`` in
       ``model/test_model.py``; ``test=drain``

2 Second review
===============

A second reading of the plan gave six more cases. The following table keeps
them under the identifiers SR-1 to SR-6.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - SR-1
     - A real half-band split sends tones at +0.2 fs and -0.2 fs into one
       subband, so the subbands are not contiguous.
     - serious
     - Complex split: taps times j to the power k - c, high = B + jD and
       low = B - jD; channel = {path, bin} with a documented frequency map.
     - ``model/test_model.py`` tone checks; ``test=workload`` against the
       model
   * - SR-2
     - A one-cycle input gap makes the FFT's zero frames misalign the corner
       turn, so reads and writes collide.
     - serious
     - The FFT advances every cycle and restarts each stage from a start
       marker; the reader starts a full half in any cycle.
     - ``test=gaps``; corner-turn margin check in ``model/sched_table.py``
   * - SR-3
     - Results are lost between free-running and tick-gated engine stages.
     - serious
     - No stage is tick-gated: the whole engine runs free, and FIFOs on the
       edges hold the results.
     - ``model/sched_table.py`` gap simulation; ``test=gaps``
   * - SR-4
     - The collar select is never timed at the core clock, so a far macro can
       miss the first clear write after BIST.
     - serious
     - Every macro enable is held low for 16 cycles after each select change;
       the select is free in shift mode.
     - ``test=bist_traffic``; shift-mode timing
   * - SR-5
     - A core reset shorter than a ring cycle leaves the request high for
       ever.
     - serious
     - Core-ready stays low from reset until the clear pass ends (over seven
       ring periods).
     - ``test=core_reset`` with a four-cycle reset
   * - SR-6
     - A scaling write lands between FFT stages and gives one frame mixed
       shifts.
     - minor
     - The whole scaling word is captured at stage 1 and travels with the
       frame.
     - ``test=fft_scaling``

3 Findings from simulation
==========================

Simulation found one more fault of the same kind as DR-3. A register command
taken on a core-ready still high from before a core reset reached the core
during the clean start after it, was executed there, and was answered not
ready. The core side now executes nothing while core-ready is low. A variant
of ``test=core_reset`` at another clock phase showed the fault and passes
since the fix, and runs/r03_bench_mutants.rst records it.

4 Findings from the first routed block
======================================

Reading run 07's layout, reports and scripts found five more faults. The
following table gives each with its severity, fix and cover, in the form of
section 1. The run that shows each fix is recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - LR-1
     - The proportions were applied to the core, so the die handed over was
       244.08 x 123.12 um (W = 1.98 H) with a notch of 29.7% x 44.3%. A block
       sized to the specification's notch of that die overlaps the slice by
       0.65 x 0.86 um.
     - serious
     - The die is derived first (W = 2H, notch at least 0.30 W by 0.45 H
       snapped outward, H the smallest whole number of rail pairs at 54%),
       and the core is the die less the margin (plan section 12.2).
     - check_floorplan outline and utilization items on every database;
       ``make check-outline-fail`` with the run 07 outline
   * - LR-2
     - The 16 scan_out ports were driven by a chain flop whose net also feeds
       logic, so the port load sits on a functional path.
     - minor
     - The chains stage places a BUFx2 beside each scan_out port.
     - sign-off electrical item; ``make check-scan`` on the final netlist
   * - LR-3
     - The worst static drop (VDD 2.31% against 2.5%, own check at the
       specified macro powers) sat on engine A's macros above the notch, 18 um
       from the nearest M8 strap, so an error in the macro power estimate
       could break the limit.
     - serious
     - The M7, M8 and M9 straps are at half the pitch (10.8 um); routing uses
       about 1% of M7.
     - ``make check-ir`` on the final database, drop per rail before and
       after in the record of run 08
   * - LR-4
     - Detailed routing took 3 h 10 min at 12 threads, with 11,088 markers
       after the first pass, which makes every closure round slow.
     - minor
     - The last markers of run 07 all sat at the short nets below clock
       gates, which the tree builder gives double spacing. The rule is taken
       off those 298 nets after the tree, and kept on the 13 trunk nets.
     - run 08: first pass 9,988 markers, 0 after 5 iterations, 42 min
       (run 07: 11,088, 7 iterations, about 3 h 10 min)
   * - LR-5
     - Hold at FF was +2.7 ps on the corner-turn write data into a bank, a
       thin margin that a different extraction at the top could use up.
     - minor
     - None; in run 08 the worst hold at FF moved to another path (engine A
       result into a schedule entry) at +3.3 ps.
     - sign-off hold at FF in every mode

5 Findings from the release 1.0 database
========================================

A clean rebuild of release 1.0 gave the same database as run 08, and its
sign-off reports showed two more faults. The following table gives each in
the form of section 1.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - LR-6
     - Each register file hung on one or two of the core's M5 straps, since
       it is only 6 to 8 um wide. At sign-off's macro power the drop at
       engine A's macros was 26.6 to 31.1 mV on VDD and 31.6 to 38.1 mV on
       VSS (limit 17.5 mV), most of it between the grid and the macro, and
       sign-off's IR item read VDD 4.45% and VSS 5.44%.
     - serious
     - Register files get a grid of their own: M5 straps at 1.08 um, which
       meet every M4 supply stripe five to eight times, and M7 straps at
       2.16 um that join the core's M6 straps to M8 above the macro. M6
       keeps the core's pitch, because signals use a quarter of its tracks
       over engine A.
     - sign-off IR item on both rails; ``make check-ir``; drop per macro
       group and signal tracks per layer before and after in the record of
       run 09
   * - LR-7
     - Hold was repaired only after the tree, to 10 ps, and detailed routing
       took 7 to 10 ps of that back. Run 08 held +3.3 ps at FF, less than the
       4 to 6 ps that a block loses in flat timing at the chip level.
     - minor
     - A post-route stage (``5_3_eco``) repairs hold on the routed and
       extracted database to the flow's margin, routes the change
       incrementally and extracts again.
     - sign-off hold at SS, TT and FF in every mode; the stage's report of
       hold before and after and the cells it added

6 Review of the requantizer ECO
===============================

The requantizer ECO of release 1.2 (plan section 13) was reviewed against
the requirements and the whole plan. The case of ER-4 is completed from the
plan. The ECO builds releases 1.2 and 1.3 at their commits (6d0b1fe and
db9b115), where its configuration is ``signoff/chan_eco.toml``, and the
covers below that name the ECO's runs ran there. From release 1.4 the
change is in ``rtl/`` and ``model/`` (section 8). The following table gives each finding with its severity, the fix or
the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - ER-1
     - The change was justified by the correlator's conjugation of 8-bit
       samples, but the 8-bit codes never leave the block, whose bins are
       12-bit.
     - serious
     - The reason is the bias of one-sided clipping. A symmetric signal
       clipped on most samples gets a mean of up to -0.5 code, a spike in
       bin 0 of every subband. The FFT's 12-bit output clamp stays as it is.
     - the output mean of a heavily clipped symmetric input in
       ``model/test_model.py``, passing after the change (``make
       model-check``) and failing on release 1.1's requantizer (``make
       eco-model-check``), both in CI
   * - ER-2
     - The rq_data and saturated flops are SDFHx1 with only QN, so their D
       pins carry the complement of the RTL's next value. A rule written in
       RTL values turns +127 into +126, drops the other clips from STATUS[1]
       and misses -128.
     - serious
     - Each new term is written in the netlist's polarity at its tap point,
       and the edited netlist is proved before any new cell is placed. The
       release 1.1 netlist turned out to keep the RTL's values in its flops
       (synthesis puts the inversion after QN), so every D pin carries the
       RTL's next value in true polarity after the reset gating, and the
       edit is written in that polarity. The proof passed on the first
       edit.
     - at 6d0b1fe and db9b115, ``signoff run signoff/chan_eco.toml --only
       equiv`` on the edited, unplaced database (``make eco-edit``)
       against the patched copy's synthesized netlist, and sign-off's
       equiv on the ECO's final database. Release 1.4 has no netlist edit.
   * - ER-3
     - The reset is an AND inside each D cone, so a term tapped from a clamp
       net ahead of it loads lane 0 = 0x01 and saturated = 1 in the first
       cycle of a core reset while a -130 sample is in stage 4, where the
       patched RTL loads 0x00 and 0.
     - serious
     - Every term is taken from the D nets after the reset gating, and the
       status term is also gated by the rq_valid D net, which reset clears,
       so reset keeps priority.
     - ``test=symmetric`` with core resets while every lane of a stream is
       at -128; the equiv runs of ER-2. The bench sees the first frame after
       each reset and STATUS, but not a pulse in the reset cycle itself,
       because STATUS is reset in the same cycles, so equiv is the cover of
       that cycle.
   * - ER-4
     - Started from the routed database before fill, every filler and decap
       that the ECO's fill step places counts as added, so a bound on
       cells_added cannot tell a 20-cell ECO from a larger one, and the
       start is not the signed-off database.
     - serious
     - The ECO starts from ``build/flow/6_final.odb`` (filled) and removes
       only the fill under its new cells.
     - the frozen check's figures (cells_added, cells_removed) in the ECO's
       sign-off run
   * - ER-5
     - Incremental global routing records net changes only from its start.
       Started after the edits, it leaves the new nets without guides and
       the split nets with their old wires on the register pins, so every
       changed bit opens or shorts and the new cells have no supply.
     - serious
     - Incremental global routing starts before any edit, global_connect
       joins the new cells' supplies, the wires of every net whose pins
       changed are destroyed, and detailed routing follows the end of
       incremental routing.
     - sign-off's routing, DRC and LVS on the ECO's database
   * - ER-6
     - An ECO that writes only its GDS leaves release 1.1's netlist, SPEF and
       Liberty in the hand-off, so chip LVS fails in the requantizer and
       chip timing misses the new cells' delay.
     - serious
     - Every hand-off view comes from the ECO's database.
     - at 6d0b1fe and db9b115, ``make eco-views``, ``make
       eco-check-timing-model`` and its failing twin ``make
       eco-check-timing-model-fail``, and sign-off's LVS of the ECO's GDS
       against its netlist. Release 1.4's views come from its own database
       (``make views``, ``make check-timing-model`` and its ``-fail``).
   * - ER-7
     - The [frozen] exception named only the removed filler cells, so the
       decap cells removed under the new cells fail the placement keep,
       which allows no start instance to be removed.
     - minor
     - Sign-off's placement keep turned out to leave filler and decap cells
       out, so the removed fill needs no exception, and a table that listed
       the 22 removed names failed with "names that match no change". The
       table lists none, and the ECO's report names the removed cells.
     - the frozen check in the ECO's sign-off run
   * - ER-8
     - cells_resized was not bounded. A start cell upsized for stage-4 slack
       keeps its place and passes the placement keep.
     - minor
     - A goal on cells_resized as well.
     - the goals of the ECO's sign-off run
   * - ER-9
     - The specification would stop describing release 1.1, which
       ``make signoff`` still builds and signs off.
     - minor
     - The specification describes the design after the ECO and states
       which release has which requantizer behaviour.
     - plan sections 4 and 13; interface sections 3 and 5 (requantizer
       range and STATUS[1])
   * - ER-10
     - Including ``signoff/chan.limits.toml`` in the ECO's configuration
       would fail the lock.
     - not taken
     - None. The lock requires a configuration to include the locked
       limits, and ``signoff/chan_eco.toml`` includes them unchanged. The
       ECO's own targets are goals in the project's configuration, so the
       locked limits stay the specification's.
     - ``signoff run signoff/chan_eco.toml --only lock``

7 Review of the hold-cell and clock-power recovery
==================================================

The recovery of release 1.3 (plan section 14) was reviewed against the
requirements and the whole plan before any flow change. Two further
findings, RR-6 and RR-7, came from the baseline measurement of release 1.2's
databases (runs/r11_recovery.rst), and RR-8 from run 11's sign-off. The
following table gives each finding with its severity, the fix or the reason
for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - RR-1
     - The worked hold path counted the reconvergence credit in the wrong
       place: a capture clock 31.5 ps late after a credit of 13.2 ps gives
       -16.1 ps, not the -2.9 ps quoted.
     - minor
     - The 31.5 ps are before the credit, so -2.9 ps and a need of about
       13 ps of delay stand. The plan gives the figure before the credit.
     - the path report of the baseline in runs/r11_recovery.rst
   * - RR-2
     - No planned change touched the 365 macro data-input endpoints. At
       release 1.2's rate of 1.8 hold cells an endpoint they take about
       650 cells, and at five buffers an input up to 1,825, so the 2,000-cell
       total could be missed with the scan links mended.
     - serious
     - The baseline gives hold cells by endpoint class and stage, and the
       total is split into a budget a class. Each macro's clock buffer is
       fed one level above the nearest leaf buffer instead of beside it, so
       that the macro captures before the registers that drive its inputs.
       The macros' derates are unchanged.
     - the hold-cell tables by class and stage of the baseline and of each
       trial, and the state read loop's setup at SS, in
       runs/r11_recovery.rst (``make recovery-report`` on each database)
   * - RR-3
     - Changing the flow from scan stitching to the post-route hold stage
       makes ``make`` write a different ``build/flow/6_final.odb``, the
       ECO's start, while the plan still declared release 1.1's database
       frozen. The frozen check would hold the ECO against a base that
       nothing declares frozen.
     - serious
     - The release 1.3 base (RTL ebc6386 with the flow at the release 1.3
       commit) is the new frozen design, signed off by
       ``signoff/chan.toml`` and named as the [frozen] start of
       ``signoff/chan_eco.toml``; the plan, the integration notes and the
       README say which commit builds which database.
     - one clean ``make signoff`` at the release 1.3 commit with SIGNOFF
       PASS for both configurations, and the frozen check's figures of the
       ECO on the new base (README, release 1.3): run 12 at db9b115 passed
       both, frozen 20 added, 0 removed, 0 moved, 0 resized, 66 rerouted
       (runs/r12_release13.rst)
   * - RR-4
     - Fewer cells raise the SLVT share.
     - not taken
     - None needed: removing some 4,000 cells raises release 1.2's 0.7%
       share by a few percent of itself, far from the 35% limit. The share
       is listed with the judged figures.
     - ``check-final`` (own check, SLVT share) and sign-off's limit on both
       databases
   * - RR-5
     - With the chains ordered again after the tree, CI, which runs the
       flow through global placement and the chains stage, judges the
       chains of the first stitch only, and an order that unbalanced a
       chain would be found only by ``make signoff``.
     - minor
     - The order after the tree keeps each chain's flops, ends, lockup
       latches and ring section, so it cannot change a chain's length. CI
       checks the chain targets on the chains stage's database, and the own
       checks of ``make signoff`` on both final databases. The test notes
       state CI's limit.
     - ``check-chains`` and ``check-chains-fail`` (a forked chain) in CI;
       ``check-final`` (chains) and ``check-scan`` (shift through all 16
       chains) on both final databases in ``make signoff``
   * - RR-6
     - The plan said that nearly every core flop (10,248 of 10,349) sits
       under one of the 149 clock gates and that the gated subtrees hold
       682 BUFx24 and 604 BUFx12. On release 1.2's tree database 4,385
       flops sit under the gates and 5,863 hang on the tree directly; the
       10,248 is every core_clk flop. The gated subtrees hold 617 BUFx24 and
       44 BUFx12, the main tree 83 BUFx24 and 601 BUFx12, and the builder
       added 704 dummy loads.
     - minor
     - The recovery treats both parts of the tree: the root buffer (which
       the builder uses at the root and on the levels of every gated net)
       is BUFx12, and the leaf clusters of the main tree take up to 30
       flops within 60 um.
     - the clock-network tables of ``make recovery-report`` in
       runs/r11_recovery.rst
   * - RR-7
     - The global-route stage's hold repair kept the HB delay cells barred
       and added BUFx2 (43 in release 1.2), and the post-route stage topped
       up with HB1xp67, against the plan's rule that hold cells come from
       the delay cells with the most delay per area.
     - minor
     - Both stages take HB4xp67, which gives about 370 ps/um2 at FF against
       250 for HB1xp67 and 230 for BUFx2 (the kit's FF Liberty at 10 ps
       input slew and 0.72 fF).
     - the hold-cell types of ``make recovery-report`` on the release 1.3
       base
   * - RR-8
     - Found by run 11, not by the review: the post-route hold stage read
       the constraints before the routed SPEF, sign-off the SPEF first, so
       ``at_mean_arrival`` gave the ports' input delays another reference
       register (160.9 against 154.8 ps at FF). The stage repaired a
       scan_in path that it read at +11.3 ps and sign-off read at +5.2 ps,
       below the +10 ps goal.
     - serious
     - The post-route stage and the flow's timing reports read the SPEF,
       then the constraints, then the SPEF again (a268314).
     - run 12 at db9b115: hold at FF +10.45 ps on the base and +10.31 ps
       on the ECO in every mode, sign-off's goals passing
       (runs/r12_release13.rst)

8 Release 1.4
=============

Sign-off's mutant runs on the level pointers of release 1.4 (plan section
3.4), and a reading of plan sections 5 and 12.4 against the pointers, gave
four findings. The following table gives each with its severity, the fix or
the reason for none, and the test or run that covers it. The mutants are
named as sign-off's mutant list names them.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - LP-1
     - The locked bench of the base configuration cannot see the level
       pointers. Sign-off's mutants on ``signoff/chan.toml`` with that
       bench, on the RTL of 404dfec, caught 24 of 30 (80%, limit 85%).
       Three survivors were in chan_split_sched: '!edge_read[e]' stuck at
       0 in edge_ready, tick stuck at 1 in the level-4 run condition, and
       land[24] stuck at 1 in the FIFO occupancy.
     - serious
     - One design. Release 1.4 is a new layout from ``rtl/``, which holds
       the requantizer change as well, signed off on the patched copy,
       whose bench has the stop and rate tests (integration notes, section
       1.5).
     - ``make sim-check`` in CI (coverage and mutants on the patched copy);
       ``make signoff``. At 6cb2c72 ``make sim-check`` caught 26 of 30
       (86.7%), the edge_read and tick mutants among them (by the drain,
       stop, gaps and rate run), but not land[24] stuck at 1. The stop test
       now plays pause trains in a third frame that leave the level-4
       pointer waiting at that edge's visit, and a copy with land[24]
       forced to 1 fails it ("frame 2 bin 3072: got ... re 7 im 5, expected
       ... re 10 im 6"). Sign-off's sample at 49f3b61 no longer draws that
       mutant; it caught 26 of 30 (86.7%) and 16 of 20 control (80%).
   * - LP-2
     - Two mutants survive on the patched copy: pointer_move[0] stuck at 1
       in the logic of pointer_period_q (control), and 'level3_read_q[i] <=
       edge_read_next[...]' stuck at 1 in the logic of level3_read_q (all).
     - not taken
     - None, because no test can see them. The first differs from the
       design only while the level-2 pointer waits at slot 63, which has no
       level-2 visit. The pointer waits there only in a restart cycle, which
       the next cycle's reset overrides, or at the 127-slot limit, which it
       never reaches. The second loads the read flags in reset cycles too,
       where no level fires: ticks are held off in reset, no pointer runs
       while reset or restart is asserted, and the slot at which the
       pointers restart holds no valid visit.
     - the reasoning, recorded here
   * - LP-3
     - In input gaps the corner-turn writer is no longer only slowed,
       because the level pointers run ahead of the tick position, so the
       margin argument "gaps only slow the writer" no longer holds.
     - minor
     - Plan sections 5 and 12.4 rest on the pointer model
       (``simulate_pointers`` in ``model/sched_table.py``), which finds the
       corner-turn margin no smaller than continuous input's 8 cycles in
       its cases.
     - ``test=gaps``, ``test=stop`` and ``test=rate`` in the drain and gaps
       run of the patched bench; the corner turn's RTL assertion that a
       frame never lands in a half that is still full
   * - LP-4
     - Six more mutants survive on the patched copy (run 16): 99, reset_q
       stuck at 0 as the condition of 'if (reset_q)' in the logic of
       u_corner.fill_count_q (control); 7, abort_now stuck at 0 in the
       logic of u_mbist.solid_q (all); 19, the collar's mem_read stuck at 1
       at pin ren_in of u_engine_b.g_state[3] (all); 27, bit 0 of a
       constant inverted in a write address of u_engine_b.difference_im_q
       (all); 98, u_fft.read_enable_q stuck at 1 (control); 104,
       '~bist_bus.hold' stuck at 1 in the read line of corner bank 6
       (control).
     - not taken
     - None, because no test can see them.

       99: Yosys reads fill_count_q as a two-word array, so the mutant does
       not lose the reset. It lets half 1's increment win over the reset's
       write when a result lands in a reset cycle. The requantizer's reset
       register takes the same terms as the corner turn's, so rq_valid is
       low from the second cycle of every corner-turn reset, and that cycle
       clears the count. A reset of one cycle (the core reset pin low for
       one edge) is followed after one idle cycle by the restart of the
       clean start, which clears it the same way. The count reaches nothing
       in between, because the full flags move only when a result lands.

       7: solid_q differs only after an abort in the cycle that ends the
       checkerboard background. It then reaches only the checkerboard line
       of the BIST bus, which the collars use only under select, and the
       next start clears solid_q 16 settle cycles before the first march
       operation.

       19: A read changes no stored word. The read data is registered every
       cycle but reaches the scheduler and the corner turn only behind
       valid, and the collar compares only its own march reads, which raise
       the read enable anyway.

       27: The reset write of word 3 goes to word 2, so word 3 keeps its
       value through a reset. Every word is loaded again in the first cycle
       after it, and the stale product travels down the engine with valid
       low, which neither the scheduler, the corner turn nor the engine's
       saturation flag takes.

       98: The enable differs only in reset cycles, and reads change no
       word. The words read then reach stage 1 during the reset and in the
       next two cycles, while primed_q still clears their valid and start
       bits and the butterfly is in its fill half, so they leave with valid
       low and never reach the output register.

       104: hold is high only in the settle state after a core reset, a
       BIST start, an abort or the end of a march. The corner turn is then
       in reset (core reset or restart), so its bank enables are low, and
       the march issues no operation, so the term never changes the chip
       enable.
     - the reasoning, recorded here. A copy of the patched sources with
       mutant 99 as Yosys reads it passes all twelve runs, and a monitor in
       it saw one result land in a reset (the second reset of
       ``test=core_reset``, count 515), cleared in the next cycle.
