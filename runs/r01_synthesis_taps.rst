.. =============================================================================
.. r01_synthesis_taps.rst          First synthesis and the tap count
.. =============================================================================

=====================================
Run 01: first synthesis and tap count
=====================================

The whole RTL was synthesized and placed at each accepted tap count, to set the
half-band length that brings the block nearest 50,000 placed cells. The 11-
and 19-tap runs used the packages that ``model/sched_table.py --taps N``
writes, in place of the committed 15-tap package, with the same flow
(``make place``, 4 threads for 11 and 19, 8 threads for 15). The 15-tap RTL
was at commit cc47c8b and the others at the same RTL with only the package
changed.

The following table gives the counts. Placed cells leave out the tap cells
and macros, as the sign-off placement figure does.

=====  ============  ===========  =======  ======  ===========  ==============
Taps   Synth cells   Logic cells  Flops    Macros  Area (um2)   Placed cells
=====  ============  ===========  =======  ======  ===========  ==============
11     44,506        34,543       9,947    16      12,911.6     46,277
15     46,899        36,598       10,283   18      13,518.4     48,678
19     47,722        37,099       10,603   20      13,954.1     49,765
=====  ============  ===========  =======  ======  ===========  ==============

Area includes the macros. The tap count moves the size less than the plan
expected (about 3,200 cells from 11 to 19), because most cells sit in parts
that do not depend on it: the edge FIFOs (3,360 flops), the FFT twiddle
multipliers (about 10,000 cells) and the 18 BIST collars (about 6,900 cells).

A trial clock tree on the 15-tap placement (``clock_tree_synthesis`` with
default clustering, not the designed tree) added 2,470 clock buffers and
inverters and gave 51,148 placed cells. Scaled alike, 11 taps would give
about 48,700 and 19 taps about 52,200. Hold repair was started on that trial
and stopped after it had not finished its first iteration in 10 minutes, so
hold buffers are not counted here.

Decision
========

The tap count stays at 15. It is nearest 50,000 at the last stage measured
(the trial tree: 51,148 against about 48,700 at 11 taps and 52,200 at 19),
and it keeps the 18 macros of the specification. Before the tree, 19 taps
would be nearest (49,765). Hold buffers will add to every count, so the choice
is checked again at RTL freeze with the designed tree and the real hold
repair; if hold repair adds more than about 3,000 cells, 11 taps becomes
nearer and the choice is revisited then.

Not checked
===========

The 11- and 19-tap RTL was not simulated at the top level (the split RTL was
checked against the model at all three tap counts in unit runs only).

Later figure
============

The first designed clock tree with hold repair (flow stage 4, commit f94f203,
placement parasitics) added 4,363 hold cells at 15 taps. By the rule above
that makes 11 taps the nearer choice, so the tap count is to be set again at
RTL freeze from a routed run at each candidate, before the outline is fixed.
