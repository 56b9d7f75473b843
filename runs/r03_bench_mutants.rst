.. =============================================================================
.. r03_bench_mutants.rst          Bench, coverage and mutants on the RTL
.. =============================================================================

=========================================
Run 03: bench, coverage and mutants
=========================================

``signoff run signoff/chan.toml --only lock,design,bench,coverage,mutants``
on the RTL of the commit that gates register accesses with core-ready. All
five checks pass. The following table gives the figures.

=========================  ===================  ===========================
Figure                     Value                Bar
=========================  ===================  ===========================
Bench runs                 12 of 12 pass        every run
RTL simulation time        12.0 s               under 40 s
Bins per cycle             1.0000               at least 0.999
MBIST cycles (ports)       5,365                at most 12,000
Line coverage              100.0%               90%
Branch coverage            99.7%                90%
Mutants, all               27 of 30 (90%)       85%
Mutants, control           17 of 20 (85%)       70%
=========================  ===================  ===========================

Survivors
=========

The first mutant run caught 25 of 30. Better tests then caught a gain bit
stuck at 0 (every gain is now written with a value and its complement), a
collar that never tests its macro, and a checkerboard computed wrongly at
even words (a wired-AND bridge fault in every macro at word 16, which only a
true checkerboard finds). The remaining survivors change nothing that the
ports can see:

* an abort that no longer clears the solid-background flag, which the next
  start clears before anything reads it;
* a macro read enable stuck at 1 (three draws), which only adds reads whose
  data nothing uses;
* the reset loop of an array writing its entries in another order;
* the corner turn's fill counter allowed to count during its reset, when no
  level-4 result can arrive.

The bridge run tests one word parity a macro, because a fail bit is sticky,
so the mirror-image mutant (odd words solid) would not be caught. That is a
known weakness of the bench.

A race found by simulation
==========================

A variant of the core_reset run, with the reset-during-access loop at another
phase of the two clocks, failed:

.. code-block:: text

   BENCH FAIL core_reset @37559217: BIST start with a reset at byte 3 answered not ready, BIST_STATUS 02 after it

The ring side had taken the command on a core-ready still high from before
the reset, the request reached the core during the clean start after it,
the core executed the BIST start, and the ring side then saw core-ready low
and answered not ready. chan_regs now executes nothing while core-ready is
low. The variant passes after the fix and failed before it. It is not one of
the committed runs (the bench has twelve, the most allowed), which is a known
gap: the committed core_reset run meets the same code at another phase.

Gate simulation of the synthesized netlist
==========================================

``signoff run signoff/chan.toml --only gatesim`` on ``build/flow/1_synth.v``
of commit c52d09f (45,124 cells) passed 12 of 13 items: every bench run,
MBIST and the fault runs included, from three random starts and from all
ones. The thirteenth item, the final netlist, cannot run yet because the
flow ends at placement, and stands in signoff/pending.
