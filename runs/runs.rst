.. =============================================================================
.. runs.rst          Table of runs
.. =============================================================================

==============
Table of runs
==============

The following table lists the flow runs that decided something. Slack is
setup at the slow corner in func and mbist (they agree in every run so far);
hold, overflow and DRC are given once the flow reaches those stages.

=====  ===========  ============  =========  ========  ======  ========  =====  ============  =============================
Run    Commit       Stage         WNS (ps)   TNS (ps)  Hold    Overflow  DRC    Area (um2)    Record
=====  ===========  ============  =========  ========  ======  ========  =====  ============  =============================
01     cc47c8b      synthesis     -          -         -       -         -      13,514        r01_synthesis_taps.rst
02a    f958025      placement     -11.8      -25.8     -       -         -      14,934        r02_first_placement.rst
02     d1bda5c      placement     +3.6       0         -       -         -      14,940        r02_first_placement.rst
03     ebc6386      RTL bench     -          -         -       -         -      -             r03_bench_mutants.rst
04     a7f72cf      placement     +86.8      0         -       -         -      14,724        r04_twiddle_pipeline.rst
05     c52d09f      own checks    -          -         -       -         -      -             r05_own_checks.rst
06     f94f203      global route  -1.3       -3.0      +10.0   0         -      15,889        r06_first_tree_and_route.rst
07     1ca7e03      sign-off      +61.9      0         +2.7    0         0      15,554        r07_first_full_signoff.rst
08     01fbf55      sign-off      +85.5      0         +3.3    0         0      15,374        r08_die_outline_and_closure.rst
09     2962b3b      sign-off      +84.1      0         +10.5   0         0      15,397        r09_regfile_grid_and_routed_hold.rst
10     6d0b1fe      ECO sign-off  +26.0      0         +10.5   0         0      15,400        r10_requant_eco.rst
11     53f907b      ECO sign-off  +29.8      0         +5.3    0         0      14,753        r11_recovery.rst
12     db9b115      ECO sign-off  +29.8      0         +10.3   0         0      14,754        r12_release13.rst
13     49f3b61      sign-off      +76.3      0         +10.7   0         0      15,105        r13_release14.rst
14     b307df9      sign-off      +99.0      0         +10.7   0         0      14,825        r13_release14.rst
15     d945b0b      sign-off      +54.5      0         +11.0   0         0      15,054        r13_release14.rst
16     f25b19d      sign-off      +54.5      0         +11.0   0         0      15,054        r13_release14.rst
=====  ===========  ============  =========  ========  ======  ========  =====  ============  =============================

Area is the placed cell and macro area with taps, from report_cell_usage;
for runs 07 to 09 it is sign-off's routed cell area (taps, tree and repair
cells, no fill) plus the macros. Their slack is sign-off's, from extracted
parasitics: setup at SS, hold the worst of every mode and corner (FF). Run
08's flow was built at 01fbf55 and signed off at a later commit with the same
flow inputs (its record says which). Run 09 started from an empty build
folder at 47afd01 and finished at 2962b3b, where only the post-route stage's
files had changed (its record says how). Run 10 is one make from an empty
folder that signs off release 1.1 (the same figures as run 09) and then the
requantizer ECO on its database; its row gives the ECO's figures. Run 11 is one make
from an empty folder at 53f907b that built and signed off the release 1.3
base and the ECO on it; both failed on the hold goal at FF and the record
(its record says why), and its row gives the ECO's figures. Run 12 is one make from an empty folder at db9b115
that built and signed off the release 1.3 base and the ECO on it, both
SIGNOFF PASS, with the post-route stage reading the routed parasitics before
the constraints; its row gives the ECO's figures, and the release run on
that database is in its record. Runs 13 and 14 are one make each from an empty folder that
built release 1.4 from ``rtl/`` and signed it off: run 13 failed the
electrical check (core_rst_n met logic) and the record, run 14 the record
alone (compared with run 13's figures) and, of the own checks, the
four-state reset run; neither is signed off. Run 15 is one make from an
empty folder at d945b0b that built main's RTL and failed only the record
(compared with run 14's figures). Run 16 is one make from an empty folder
at f25b19d, where run 15's figures are recorded; its 6_final.odb equals run
15's byte for byte, it passed, and it is release 1.4 with the release run
on it.
