.. =============================================================================
.. r10_requant_eco.rst          Release 1.2: symmetric requantizer ECO
.. =============================================================================

=================================================
Run 10: the symmetric requantizer as an ECO
=================================================

Run 10 builds release 1.1 again and makes the first ECO on its final, filled
database: the requantizer's I and Q never take -128, a value that rounds to
-128 or below leaves as -127 and sets STATUS[1] (plan section 13). Release
1.1's RTL, scripts and database are unchanged. The RTL, model and bench
changes are the patches in eco/, and the ECO is the make stages of
``eco/requant_*.tcl`` in build/eco.

Bench on the frozen RTL
=======================

The new bench run ``test=symmetric`` was run once on release 1.1's RTL with
the patched bench (``make eco-bench-frozen-fail``, which CI repeats) and
failed there at the first isolated -128, as it must:

.. code-block:: text

   FAIL  bench        5 of 6 items passed
           fail run/test=symmetric,cases=cases: BENCH FAIL symmetric @14327217:
           segment 1 (-128 on lo I): STATUS[1] 0, expected 1

Segments 2 to 4 failed the same way and 7 bin mismatches followed (11
errors). The folded run ``drain,gaps`` passed there. On the patched copy all
12 runs pass (``signoff run signoff/chan_eco.toml --only
lock,design,bench``), coverage is 100% of lines and 99.7% of branches, and
mutants are caught 27 of 30 and 17 of 20, the same survivors as release 1.1
(none in the requantizer). The model's ER-1 test gives a mean of exactly 0
codes after the change and -0.415 codes before it on a symmetric input
clipped on 83% of its samples (tolerance 0.02 code).

Trial runs
==========

Two trial ECOs on a rebuild of release 1.1 at b367afc decided the netlist
change and the last stage. That rebuild's final database is byte for byte
run 10's (same MD5), so the trials started from run 10's start. Both passed the equivalence proof before placement on the
first edit. The D pins of the requantizer's flops turned out to carry the
RTL's next value in true polarity (synthesis keeps the RTL's value in each
DFFHQN and puts the inversion after QN), so the edit taps them as they are.

The first trial put each lane's 0x80 detection (NOR3, NOR3, NAND3, NOR2) and
an OR4 and AO21 into the status flop, all x1 cells. Its stage-4 slack at SS
went from +144.6 ps before the edit to -27.3 ps after routing:

.. code-block:: text

   2    7.8   68.5   57.1 1008.7 ^ _58501_/Y (OA21x2_ASAP7_75t_R)
   2    2.3   42.0   38.5 1047.2 v eco_requant_lane3_low_nor/Y (NOR3x1_ASAP7_75t_L)
   1    2.2   55.7   38.0 1085.2 ^ eco_requant_lane3_match_nand/Y (NAND3x1_ASAP7_75t_L)
   1    1.6   27.8   24.1 1109.2 v eco_requant_lane3_clip_nor/Y (NOR2x1_ASAP7_75t_L)
   1    3.0   38.5   59.5 1168.7 v eco_requant_any_clip_or/Y (OR4x1_ASAP7_75t_L)
   1    3.2   35.5   43.4 1212.1 v eco_requant_saturated_or/Y (AO21x1_ASAP7_75t_L)
                            1213.2   data arrival time
                            -27.3   slack (VIOLATED)

The status term gathers four lanes whose flops lie up to 25 um apart, and
the OR4 alone took 60 ps. Its placement estimate (+44.8 ps) had read the
tapped nets from the start's SPEF, which lacks their new branches, so the
stage now takes the slack after placement from placement estimates on every
net. A threshold-swap trial on that database first swapped the clock tree's
buffers on the launching path, which took hold at SS to -8.7 ps; the swaps
now start after the launching flop.

The second trial, which the committed scripts make, pairs the lanes with
OA22x2 cells, joins the pairs with a NAND2x2 and ends in an AO21x2 (20
cells instead of 22). After routing the path was at +10.0 ps, short of the
stage's 20 ps target, and the swap stage took 15 cells of release 1.1 and 5
new cells on the worst path to the next faster flavour (same footprint and
pins), which gave +26.0 ps.

==================================  ===============  ==============
Stage-4 setup slack at SS (ps)      First trial      Committed ECO
==================================  ===============  ==============
before the edit (extracted)         +144.6           +144.6
after placement                     +44.8 (a)        -18.6 (b)
after routing (extracted)           -27.3            +10.0
after threshold swaps               +27.7 (54)       +26.0 (20)
==================================  ===============  ==============

(a) tapped nets from the start's SPEF, (b) placement estimates on every net.
The swap count is in parentheses. The first trial's swaps were made on a
copy and not carried on.

Run 10
======

``make signoff`` ran from an empty build folder on a clean checkout of
6d0b1fe, with an empty HOME, on an otherwise idle 15-core machine, with 8
threads a stage and 12 for both detailed routings. It ended with exit 0
after 95.9 minutes:

.. code-block:: text

   SIGNOFF PASS chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   sign-off exit 0, own checks exit 0
   SIGNOFF PASS chan_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ECO sign-off exit 0, own checks exit 0
   release 1.1 exit 0, ECO exit 0

lock is not applicable because that checkout has no shared lock beside it.
Every own check passed on both databases and each bad input failed with its
own message (outline, chains, scan shift, four-state reset, IR at the
specified powers, branch-state latency). The release flow reached its GDS
after 47.6 minutes (17 of detailed routing, 19 of the post-route hold
stage). Release 1.1's sign-off and own checks then ran beside the ECO,
whose stages took 25.8 minutes from the release's GDS to its own:
extraction, the edit, synthesis of the patched copy and the equivalence
proof before placement (``PASS equiv 6 of 6 items passed``), placement and
routing (18.7 minutes, of which 13.7 of detailed routing over the whole die,
no access retry, 0 violations), and the threshold swaps. The ECO's sign-off
and own checks took the last 22 minutes.

The ECO's report (``build/eco/flow/reports/eco_route.txt`` and
``eco_size.txt``):

.. code-block:: text

   Stage-4 setup slack at the slow corner (worst endpoint)
     before the edit     144.6 ps  requant_sat$_SDFF_PP0_/D
     after placement     -18.6 ps  requant_sat$_SDFF_PP0_/D
     after routing        10.0 ps  requant_sat$_SDFF_PP0_/D
     after swaps          26.0 ps  requant_sat$_SDFF_PP0_/D
   New logic cells     20
   Fill removed        22
   Fill added again    32
   Nets routed again   54
   Threshold swaps     20

Sign-off by mode and corner (worst slack, ps), release 1.1 against the ECO:

=======  ======  ===============  ===========  ===============  ===========
Mode     Corner  Setup 1.1        Setup ECO    Hold 1.1         Hold ECO
=======  ======  ===============  ===========  ===============  ===========
func     SS      +84.1            +26.0        +22.1            +22.1
func     TT      +307.4           +298.8       +15.3            +15.3
func     FF      +344.5           +344.4       +10.5            +10.5
mbist    SS      +84.1            +26.0        +22.1            +22.1
mbist    TT      +307.4           +298.8       +15.3            +15.3
mbist    FF      +344.5           +344.4       +10.5            +10.5
shift    SS      +157.9           +157.9       +22.1            +22.1
=======  ======  ===============  ===========  ===============  ===========

The frozen check kept ports, pins, pin order, outline, clock tree and
placement, with cells_added 20, cells_removed 0, cells_moved 0,
cells_resized 15 and nets_rerouted 71 (goals 20, 0, 0, 20 and 100). The 22
fill cells are not counted, because the placement keep leaves fill out: a
first sign-off of the trial database that listed them under except failed
with "22 frozen.except names that match no change", so the table lists
none. Other figures of the ECO against release 1.1: 52,741 routed cells
(52,721), 8,233.2 um2 of cells (8,229.8), 292,454 um of wire (292,231),
501,402 vias (500,947), 138.2 mW, IR 1.71% on the worst rail, DRC 0 on 65 of
325 windows, SLVT 377 of 52,203 cells.

Not done or not checked
=======================

- The ECO's detailed routing still runs over the whole die; only 54 nets
  were destroyed, and 71 differ at the end.
- The four-state reset run is on the patched copy's synthesized netlist,
  not on the ECO's final netlist (scan_out ports show chain flops without
  reset there).
- The stage-4 target of 20 ps is the ECO's own; the block's setup margin at
  SS fell from +84.1 to +26.0 ps.
- The bench cannot see a status pulse in the reset cycle; equivalence
  covers it.
