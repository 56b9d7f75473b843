.. =============================================================================
.. r09_regfile_grid_and_routed_hold.rst          Register-file grid, routed hold
.. =============================================================================

=====================================================
Run 09: register-file supply grid and routed hold
=====================================================

Run 09 rebuilt the block with two changes read from run 08's sign-off
reports: each register file has a supply grid of its own, and a post-route
stage (``5_3_eco``) repairs hold on the extracted routed database. The RTL is
unchanged (frozen at ebc6386).

``make signoff`` started from an empty build folder on a clean checkout of
commit 47afd01, with an empty HOME, on 8 threads a stage and 12 for detailed
routing, on a machine shared with trial runs of the new stage. It reached the
routed database in 57 minutes (20 to global routing, 37 of detailed routing).
The new stage then ran twice and was stopped or failed: the first time it
was stopped by hand, because ``read_spef`` in it annotated the slow corner
only (fixed in b40292a); the second time it stopped in detailed routing with
DRT-1231 (fixed in 2962b3b, section "Routed hold"). ``make signoff`` was
started again in the same folder at each of those commits. Only the stage's
own files had changed, so every earlier stage was up to date by the content
of its inputs, and the make at 2962b3b ran the stage (44 minutes), fill, GDS,
the picture, the sign-off command (20 minutes) and the own checks. The block
was not rebuilt once more from an empty folder at 2962b3b, which would have
given the same stages up to routing.

The sign-off command printed:

.. code-block:: text

   SIGNOFF PASS chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The database is unchanged up to the clock trees: run 09's tree report equals
run 08's, and detailed routing went through the same passes (9,974, 863, 446,
12, 3, 3, 0 markers; 37 minutes).

Register-file supply
====================

Sign-off's IR item writes its node voltages and segment currents
(``ir/NET.voltage.csv``, ``ir/NET.current.csv``). On run 08 they put the
worst drop on the register files, and nowhere else near the limit of 17.5 mV
(2.5% of 0.70 V). The standard cells beside engine A's macro 1 sat at 6.2 to
6.6 mV on VSS while the macro sat at 38.1 mV. Its current left the macro's
M4 stripes (1.536 um apart) through the one core M5 strap that crosses it, at
0.8 to 1.1 mA a stripe through one V4 each, and climbed that 0.12 um strap
to M6 straps 5.4 um apart. A corner-turn bank (16.7 um wide) meets three
pairs of the core's straps and sat at 3 to 5 mV.

Grid designs were judged on run 08's final database before any new run: the
supply wires were removed, the grid script under trial was run on it, and
sign-off's own IR script from run 08 (the same solver, resistances, sources on
the M9 straps and per-instance powers, the macros at the kit's Liberty power
plus [power.macro_mw]) was run on the result. On the unchanged grid this
reproduced run 08's figures exactly. The following table gives the worst drop
on each rail, and for each macro group the range over its macros and both
rails.

=====================================  ============  ============  =========  =========  =========  ==========
Grid (over the register files)         VDD           VSS           Engine A   FFT        Engine B   Banks
=====================================  ============  ============  =========  =========  =========  ==========
Run 08: core M5 at 5.4 um              31.1 (4.45%)  38.1 (5.44%)  26.6-38.1  25.4-31.1  10.1-24.3  2.7-5.1
M5 at 1.08 um                          17.0 (2.43%)  16.4 (2.34%)  12.0-17.0  11.2-11.3  6.0-15.7   2.1-3.1
M5 at 1.08 um, M7 at 2.16 um (chosen)  12.0 (1.71%)  8.6 (1.23%)   7.6-12.0   7.4-8.6    3.9-4.7    2.7-5.1
M5 at 1.62 um, M7 at 2.16 um           13.8 (1.97%)  10.2 (1.46%)  9.3-13.8   9.0-10.2   4.7-5.4    2.7-5.1
M5 at 2.16 um, M7 at 2.16 um           15.5 (2.21%)  11.4 (1.62%)  10.5-15.5  10.5-11.4  5.3-6.3    2.7-5.1
M5 at 1.08 um, M7 at 2.7 um            13.9 (1.99%)  8.9 (1.28%)   7.7-13.9   8.4-8.9    4.3-5.3    2.7-5.1
M5 at 1.08 um, M7 0.288 um wide        21.1 (3.02%)  9.8 (1.41%)   8.0-21.1   9.8-10.3   4.8-6.8    2.7-5.1
Chosen, with M8 at 5.4 um              11.7 (1.68%)  8.5 (1.22%)   7.5-11.7   7.3-8.5    3.9-4.6    2.7-5.1
Chosen, M7 to M9 at 5.4 um everywhere  10.6 (1.51%)  8.5 (1.21%)   7.6-10.6   7.2-8.5    3.9-4.6    2.3-4.3
=====================================  ============  ============  =========  =========  =========  ==========

Drops are in mV. Dense M5 alone brings the macros' own connection down, and
the M7 straps then take the current from the core's M6 straps straight up to
M8 instead of along M6 to the next core M7 strap. A narrow M7 strap replaces
the core's M7 over the macro but joins M8 poorly, which is worse than none.
A macro grid with its own M6 replaced the core's M6 over the macro and left
the macros' straps as islands (PSM-0069), so M6 keeps the core's pitch, which
is also where signals need it (below). The last two rows cost more metal or
change the block's supply pins for 0.3 to 1.4 mV, and were not taken. With
the chosen grid the worst drop is the cells' own around engine A (10.6 mV on
VDD), not the macros'.

The grid trials left the signal wires of run 08 in place. The following
table counts the signal tracks over each macro group in the layer's
direction, those that a supply shape blocks (shape, spacing and half a
wire), and the signal wire over the macros in tracks (``scripts/macro_tracks.tcl``
on the routed databases of run 08 and run 09).

=========  =====  ======  ==============  ==============  ==============
Group      Layer  Tracks  Free, run 08    Free, run 09    Wire, 08 / 09
=========  =====  ======  ==============  ==============  ==============
Engine A   M5     633     593 (93.7%)     393 (62.1%)     32.7 / 15.8
Engine A   M6     1312    1132 (86.3%)    1132 (86.3%)    346.1 / 333.9
Engine A   M7     475     437 (92.0%)     177 (37.2%)     4.9 / 0.6
Engine B   M5     697     649 (93.2%)     441 (63.3%)     10.9 / 5.0
Engine B   M6     1750    1478 (84.5%)    1478 (84.5%)    184.3 / 181.9
Engine B   M7     522     472 (90.4%)     204 (39.0%)     3.2 / 1.3
FFT        M5     127     119 (93.7%)     79 (62.1%)      1.7 / 2.5
FFT        M6     262     226 (86.3%)     226 (86.3%)     47.5 / 45.2
FFT        M7     95      75 (78.9%)      35 (37.2%)      0.1 / 0.0
Banks      M5     2787    2573 (92.3%)    2573 (92.3%)    26.1 / 26.2
Banks      M6     5250    4482 (85.4%)    4482 (85.4%)    378.9 / 378.9
Banks      M7     2090    1845 (88.3%)    1845 (88.3%)    4.8 / 4.8
=========  =====  ======  ==============  ==============  ==============

Signals use a quarter of M6 over engine A and under 6% of M5 and 1% of M7,
so the new straps go on M5 and M7. Over the whole die global routing lost
1.4% of its M5 and 2.5% of its M7 resources (561,122 to 553,326 and 488,174
to 475,932) and still had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5              553326         53265            9.63%             0 /  0 /  0
   M6              478852         35205            7.35%             0 /  0 /  0
   M7              475932          5208            1.09%             0 /  0 /  0
   Total          2675058        495499           18.52%             0 /  0 /  0

Placement and the clock trees do not see the grid: run 09's tree report is
identical to run 08's.

On run 09's final database (register-file grid, hold cells added) the two
checks read:

=====================================  ================  ================  ================================================================
Check                                  VDD               VSS               Worst place
=====================================  ================  ================  ================================================================
Sign-off, run 08                       4.45% (31.1 mV)   5.44% (38.1 mV)   FFT delay macro; engine A macro 1
Sign-off, run 09                       1.71% (12.0 mV)   1.23% (8.6 mV)    engine A macro 1 (186.6, 65.3) um; FFT delay macro (95.2, 60.7) um
Own check at the specified powers, 08  1.11% (7.8 mV)    1.08% (7.5 mV)    top edge; a macro clock buffer
Own check at the specified powers, 09  1.05% (7.4 mV)    1.05% (7.3 mV)    top edge (205.2, 119.1) um; clkbuf_macro_11 (205.4, 74.5) um
=====================================  ================  ================  ================================================================

Sign-off's drop per macro group in run 09, in mV (run 08 in parentheses):

===========  ======================  ======================
Group        VDD                     VSS
===========  ======================  ======================
Engine A     10.0-12.0 (26.6-31.1)   7.6-8.0 (31.6-38.1)
FFT delay    7.4 (31.1)              8.6 (25.4)
Engine B     3.9-4.7 (12.2-19.8)     4.2-4.5 (10.1-24.3)
Banks        3.3-5.1 (3.3-5.1)       2.7-3.0 (2.7-3.0)
===========  ======================  ======================

The own check (cells at the workload's power, each macro at the
specification's figure alone) put the macros at 1.1 to 2.0 mV in run 09,
against 1.1 to 6.6 mV in run 08, and its worst points are now at cells on
both rails. The 'tool:' row for ``ir`` was removed, since sign-off's item
now passes on both rails with the kit's macro power added.

Routed hold
===========

The flow repaired hold after the tree to 10 ps on placement parasitics, and
detailed routing took most of it back: run 08 held +3.3 ps at FF, and run 09's
routed database (before the new stage) +0.7 ps under the flow's constraints.
Both are below the 4 to 6 ps that a block loses in flat timing at the chip
level. The new stage ``5_3_eco`` extracts the routed database in a session of
its own with sign-off's cut resistances, reads the SPEF for each of the slow,
typical and fast corners, and repairs hold to 11 ps (the 10 ps margin and
1 ps for the rerouting of the changed nets, which took up to 0.9 ps back on
run 08's database). Endpoints that the repair still leaves short on the
extracted parasitics get a delay cell at their pin. Every other instance is
locked while the new cells are legalized, the wires of the changed nets are
destroyed, and global and detailed routing run incrementally.

Three findings from the trials on run 08's database shaped the stage. An
extraction in the same session never reached the timer (53,597 drivers stayed
unannotated, and ``flow/stages/timing.tcl`` had reported routed timing without
wire parasitics: -21.4 ps hold at FF against sign-off's +3.3 ps), so the
extraction is written as a SPEF and read back, and ``timing.tcl`` now does the
same. ``read_spef`` without ``-corner`` annotated the first corner only.
``repair_timing -hold`` undid some of its own buffers and counted their
endpoints as repaired. On run 08's database the final stage took FF hold from
+3.3 to +10.1 ps with 253 cells.

The first full run of the stage on run 09 stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs.g_gain\[19\].gain_q\[0\]$_DFF_P_/SE does not have access point

The pin's net was untouched, and a new hold cell beside the flop had taken
its last access point. The stage now reads the router's messages, destroys
the wires of the nets named there (their guides stay) and runs the router
again, at most four times. In the run below it needed one retry. The stage's
report, with the flow's constraints (scan_en free, so shift paths are
included):

.. code-block:: text

   Corner    Setup before   Setup after   Hold before    Hold after
   slow              84.4          84.1          16.2          22.1
   typical          303.2         303.0           9.7          15.3
   fast             341.0         340.9           0.7          10.5

   Cells added         218
   Delay cells added   0
   Nets routed again   434
   Access retries      1
   Router violations   0
   Detailed routing    2221 s
   Total               2627 s

The detailed router passes the whole die again after the change, so the
stage costs about as much as the first routing (37 min here, on a machine
shared with other runs). Sign-off's hold, one corner a session, equals the
stage's figures after the change (+22.1, +15.3 and +10.5 ps).


Results
=======

Sign-off's slack, extracted, one corner a session (ps):

=====  ======  ===========  ==========  ===============
Mode   Corner  Setup        Hold        Run 08 (setup / hold)
=====  ======  ===========  ==========  ===============
func   SS      +84.1        +22.1       +85.5 / +14.8
func   TT      +307.4       +15.3       +333.8 / +8.5
func   FF      +344.5       +10.5       +384.7 / +3.3
mbist  all     as func      as func     as func
shift  SS      +157.9       +22.1       +123.7 / +14.8
shift  TT      +408.5       +15.3       -
shift  FF      +544.4       +10.5       +499.9 / +3.3
=====  ======  ===========  ==========  ===============

The worst hold at FF is now ``u_regs.g_gain[40].gain_q[5]`` into
``u_requant.active_gain_q[325]`` (+10.5 ps). The run 08 column is copied from
its record. Its TT and FF setup figures are higher than run 09's by more than
the routing change explains. The flow's routed timing (now with parasitics)
reads +311.2 and +346.3 ps on run 08's database, close to run 09; the
difference to run 08's record was not traced further.

================  ==================  ==================
Figure            Run 08              Run 09
================  ==================  ==================
Cells (routed)    52,499              52,721
Cell area         8,207.2 um2         8,229.8 um2
Wire              292,029 um          292,231 um
Vias              500,424             500,947
Router markers    0                   0
DRC               0 (65 windows)      0 (65 windows)
Power (TT)        138.2 mW            138.2 mW
IR (sign-off)     4.45% / 5.44%       1.71% / 1.23%
================  ==================  ==================

runs/signoff.csv holds run 09's figures, written by ``signoff run
signoff/chan.toml --record`` in a run of its own on the same database.

Own checks
==========

``make own-checks`` ran on the final database at the end of ``make
signoff``, which ended with "sign-off exit 0, own checks exit 0" (98.5
minutes for that last invocation). Each check passed, and each bad input
failed as it must:

.. code-block:: text

   PASS  outline        die 245.160 x 122.580 um (30051.7 um2), notch 73.548 x 55.620 um (30.0% x 45.4%), core 243.000 x 120.420 um
   PASS  chains         16 chains of 646 to 647 flops, 10337 of 10337 flops on a chain
   PASS  scan  16 chains of 646 to 647 flops shift a 1358-cycle pattern with every flop but 10 synchronizer stages on a chain
   PASS  reset_x  every output known from the 4th edge after reset, through 4357 samples, 65 bins and 3 ring packets
   PASS  ir  VDD 1.05% (7.4 mV) at FILLER_436_3775 (205.2000, 119.0700), limit 2.5%
   PASS  ir  VSS 1.05% (7.3 mV) at clkbuf_macro_11 (205.3620, 74.5200), limit 2.5%
   PASS  state_latency  largest 2 cycles (engine A 2, engine B 2), limit 7, 104310 pairs by address and data in 9 macros over 4 seeds, each with a core reset and a BIST run in mid-traffic

Views and release
=================

``make views`` (13.5 minutes) and ``make check-timing-model
check-timing-model-fail`` (4.5 minutes) ran on run 09's database in a
checkout of 5ec584b, whose views stage extracts with sign-off's cut
resistances. Every group of every mode was within 1 ps at SS and FF, and the
bad model (smp_valid's hold arc at FF 10 ps short) failed as it must.

``signoff run signoff/chan.toml --release`` on the same database, in the
checkout of 2962b3b (whose runs/signoff.csv still held run 08's figures,
within 2% of run 09's), printed:

.. code-block:: text

   SIGNOFF PASS chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/chan.toml --record`` ran at the same time in its own
folder and wrote runs/signoff.csv (SIGNOFF PASS, record not applicable in
that run). The two runs and the own checks shared the machine, so each took
about 27 minutes.

Not checked
===========

* The block was not rebuilt from an empty folder at 2962b3b itself (above).
* The post-route stage's removal of a delay cell that costs setup never
  triggered in any run, and the four-retry limit on DRT-1231 was reached in
  none (one retry was needed).
* A whole-die ``drt::check_drc`` on the stage's result on run 08's database
  gave two M2 corner-spacing markers more than on the release database; the
  router and sign-off count 0, and the two were not examined.
* The stage's detailed routing passes the whole die again, so it costs about
  as much time as the first routing.
