.. =============================================================================
.. r04_twiddle_pipeline.rst          FFT twiddle multipliers reworked for timing
.. =============================================================================

=============================================
Run 04: FFT twiddle multipliers for timing
=============================================

Runs 02a and 02 left the FFT's stage-4 twiddle multiplier as the worst path
of the block, about 830 ps of logic in one cycle from
u_fft.u_twiddle4.weight_difference_q[1] to imaginary_part_q[21], with 3.6 ps
to spare at best. The clock tree and hold repair of the next stage would take
that margin.

Fix
===

Only chan_fft_twiddle.sv changed, and the FFT's latency stayed at 76 cycles.
The stage-4 twiddle has only the magnitudes 1024, 946, 724 and 392, so whole
quarter turns are applied to the data as exact swaps and negations and the
rest is a constant shift-add product selected by the twiddle index. The
stage-2 twiddle recodes its weights to radix-4 Booth digits in the operand
cycle, registers the reduced products in carry-save form, and does the final
carry-propagate add in the output cycle. A unit bench compared 5,400 frames
with the reference model bit for bit (random, full-scale, impulse and tone
frames, random scaling words and gaps, a restart in mid-traffic).

Result
======

This run is ``bash .ci/run`` in a clean clone of commit a7f72cf with an
empty HOME (21 minutes), followed by ``make reports images`` on its placed
database. The following table compares it with run 02.

=========================  =============  ==============
Figure                     Run 02         Run 04
=========================  =============  ==============
Cells at synthesis         46,873         45,124
Flops                      10,283         10,347
Core H x W (um)            121.50 x 243.0 120.96 x 241.92
Placed cells (no taps)     48,786         46,687
func setup WNS, TNS        +3.6, 0 ps     +86.8, 0 ps
mbist setup WNS, TNS       +3.6, 0 ps     +86.8, 0 ps
=========================  =============  ==============

The worst paths now end in the FFT's last stage and in engine B's scaling:

.. code-block:: text

   u_fft.stage6_delay_out[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  875.32  788.49   86.83 (MET)
   u_engine_b.scaled_q[2][9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  875.96  785.57   90.39 (MET)

The outline follows the synthesized area until RTL freeze, so the smaller
FFT shrank the L by 0.5 um in height.

Not checked
===========

Timing is with ideal clocks and placement parasitics; the clock tree and hold
repair are not in this run.
