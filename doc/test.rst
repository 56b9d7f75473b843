.. =============================================================================
.. test.rst          Scan chains and memory BIST
.. =============================================================================

=========================================
Livingstonite-CHAN scan and memory BIST
=========================================

1 Scan
======

Every flip-flop of ``chan`` except the ten synchronizer stages is a scan flop
(SDFHx1, with an inverting output QN) on one of 16 chains. The scan stage
swaps the flops after the floorplan, and the chains stage stitches them by
location after global placement. The flops are cut into 16 strips of equal
count from left to right, and each chain runs down the left half of its strip
and back up the right half, so that both of its ends lie near the top edge,
where its scan_in and scan_out pins stand side by side.

From release 1.3 the tree stage orders each chain again once the clock tree
exists (``flow/stages/scan_order.tcl``, plan section 14.2). A chain keeps its
flops, so its length, its first and last flop (beside its scan pins), its
lockup latches and its ring section do not change. The flops between are
ordered by the clock gate above them (or, outside the gates, by the net that
feeds their leaf buffer), then by leaf buffer, and by location within a leaf,
so that consecutive flops share a gate and mostly a leaf buffer. On the
release 1.3 tree database the links between clock groups fell from 4,487 to
806 and the scan SI pins below the hold margin from 1,999 to 174
(runs/r11_recovery.rst). The order on the final database is therefore not
the order that the chains stage writes.

CI builds the chains stage and holds its database to the scan targets
(``make check-chains``). The check counts the chains, compares their
lengths and requires every scan flop on a chain with no forked link, and
``make check-chains-fail`` must see it refuse a database in which chain 5
forks at its 100th flop. The order after the tree is not part of CI. It is
checked on the final database by the own checks of ``make signoff``
(check-final and check-scan).

1.1 Chains
----------

The following table gives the chains of release 1.4, as the views of run
16's database list them in the order after the tree
(``build/flow/views/chan_scan_chains.txt``). The 10,569 scan flops give
lengths of 660 and 661, within 0.2% of each other against the limit of
10%. The chain links hold 5 to 78 buffers a chain and 588 in all. The scan
shift run of ``make signoff`` traced the same chains on run 16's final
netlist and shifted a 1,386-cycle pattern through each unchanged.

=====  ============  =============  ==============  ==================  ==============
Chain  Scan input    Scan output    Length (flops)  Clock domains       Lockup latches
=====  ============  =============  ==============  ==================  ==============
0      scan_in[0]    scan_out[0]    661             core_clk            0
1      scan_in[1]    scan_out[1]    661             core_clk            0
2      scan_in[2]    scan_out[2]    661             core_clk            0
3      scan_in[3]    scan_out[3]    661             core_clk            0
4      scan_in[4]    scan_out[4]    661             core_clk            0
5      scan_in[5]    scan_out[5]    661             core_clk            0
6      scan_in[6]    scan_out[6]    661             core_clk, ring_clk  2
7      scan_in[7]    scan_out[7]    661             core_clk            0
8      scan_in[8]    scan_out[8]    661             core_clk            0
9      scan_in[9]    scan_out[9]    660             core_clk            0
10     scan_in[10]   scan_out[10]   660             core_clk            0
11     scan_in[11]   scan_out[11]   660             core_clk            0
12     scan_in[12]   scan_out[12]   660             core_clk            0
13     scan_in[13]   scan_out[13]   660             core_clk            0
14     scan_in[14]   scan_out[14]   660             core_clk            0
15     scan_in[15]   scan_out[15]   660             core_clk            0
=====  ============  =============  ==============  ==================  ==============

The 94 ring_clk flops form one section inside the chain whose strip holds
their centroid, chain 6 in release 1.4. The section is entered through lockup
latch scan_lockup_6_0, clocked by the core_clk flop ahead of it, and left
through scan_lockup_6_1, clocked by ring_clk. Each latch (DLLx1) is open
while its clock is low, so the next tree samples the bit half a period
later. Every chain therefore starts and ends on a core_clk flop.

Every flop inverts and a latch does not, so a chain of odd length delivers
its data inverted. In release 1.4 those are chains 0 to 8. The lengths
follow from the flop count, which the RTL fixes. The membership of every
chain, and the chain that carries the ring_clk section, follow the
placement, and the order within a chain follows the clock tree. The
ring_clk section keeps its location order.

1.2 Shift procedure
-------------------

The following table gives the pin settings for scan shift, the mode that
sign-off times as ``shift``.

======================  ==========================================================
Pin                     Setting in shift
======================  ==========================================================
test_mode               1, which bypasses both reset synchronizers
scan_en                 1, on SE of every scan flop and of every clock gate
core_clk, ring_clk      one tester clock at 100 MHz (10 ns), the same waveform on
                        both pins
core_rst_n, ring_rst_n  held high
scan_in[15:0]           driven at most 4.0 ns after a rising edge
scan_out[15:0]          stable from 6.0 ns after a rising edge to the next one
other inputs            no effect on the chains (held at 0 in the shift run)
======================  ==========================================================

The scan port times count from the rising edge at the block's port
registers, which follows the edge at the clock pins by the tree delay (about
301 ps at SS in run 08).

test_mode and scan_en are constants in every signed-off mode, so their
transitions are not timed. They must change only while both clocks are
stopped. With scan_en high every clock gate passes its clock, and every scan
flop takes SI, so the resets have no effect on the chains. In test_mode the
reset pins reach the units' reset registers directly, so a reset can be
applied in a capture cycle.

A full load or unload takes 647 shift cycles, 6.47 us. Run 07 met the shift
mode at every corner, with a worst setup slack of +113.5 ps at SS and a worst
hold slack of +2.7 ps at FF.

1.3 Flops left off the chains
-----------------------------

The following table lists the synchronizer stages, which stay plain flops
(DFFHQNx1) and are on no chain.

==================================================  =========  ==============================
Flops                                               Clock      Signal synchronized
==================================================  =========  ==============================
u_core_reset.reset_meta_q, reset_sync_q             core_clk   core_rst_n
u_ring_reset.reset_meta_q, reset_sync_q             ring_clk   ring_rst_n
u_regs.u_req_sync.meta_q, sync_q                    core_clk   register request from the ring
u_ring.u_ack_sync.meta_q, sync_q                    ring_clk   acknowledge from the core
u_ring.u_ready_sync.meta_q, sync_q                  ring_clk   core-ready flag
==================================================  =========  ==============================

The first stage of each samples a pin or a flag that is asynchronous to its
clock at speed. On a chain it would capture an unsynchronized value, and a
chain ending on it would carry that value to a port. The stages keep sampling
their inputs while the chains shift, so their outputs cannot be set from the
chains. A pattern generator must treat the outputs of the three handshake
synchronizers as unknown in a capture cycle. The two reset synchronizers do
not matter in test, because test_mode bypasses them.

1.4 Scan-out buffers and chain listing
--------------------------------------

Each scan_out port is driven by a BUFx2 of its own (scan_out_buffer_N for
chain N), which the chains stage places beside the port, two rows below the
top edge of the core. The buffer takes the last flop of the chain, whose
output also feeds logic, so the port load stays off the functional path. In
run 07 the ports were driven by the last flops directly, and sign-off's
electrical check failed on all 16 ports. Run 08 has the buffers, and its
sign-off finds no port without one.

``make views`` writes the order of every chain to
``views/chan_scan_chains.txt`` under the build folder, traced in the routed
database, so that it gives the order after the tree. It lists each chain
from scan_in to scan_out, every flop and lockup latch with its clock, and
the chain's length, lockup count and inversion. The tree stage also writes
its order, with each flop's leaf net, to ``reports/scan_chains.txt``.

2 Memory BIST
=============

One controller (``u_mbist``) drives a march bus to a collar in each of the
18 RAM wrappers. While the collar select is high, the collar takes the
macro's pins from the bus, qualifies each operation by its address, compares
the registered read data with the expected word, and keeps a sticky fail bit.
All macros run the same march in the same cycles at the core clock, 941 ps.
Sign-off times this as the ``mbist`` mode, with the select held at 1 by case
analysis. Run 07 met it with +61.9 ps of setup at SS and +3.9 ps of hold
at FF.

2.1 March and backgrounds
-------------------------

The march is March C-, ten operations a word, in the six elements of the
following table. Every operation takes one cycle.

=======  =========  ==========
Element  Addresses  Operations
=======  =========  ==========
0        up         w0
1        up         r0, w1
2        up         r1, w0
3        down       r0, w1
4        down       r1, w0
5        up         r0
=======  =========  ==========

Every element runs over addresses 0 to 255. A collar writes and compares only
where the address lies below its macro's depth, so a 32-word macro is tested
at addresses 0 to 31 and idles for the rest of each element, and no address
aliases onto a lower word.

The march runs twice, with the checkerboard background first and the solid
background last. The following table gives the word written for a 0. A 1 is
its inverse.

=============  ===========================  ===========================
Background     Word at an even address      Word at an odd address
=============  ===========================  ===========================
checkerboard   0x...5555 (bit 0 is 1)       0x...AAAA (bit 0 is 0)
solid          all bits 0                   all bits 0
=============  ===========================  ===========================

2.2 Run time
------------

The following table gives the cycles of one run, counted in the RTL from the
cycle the start reaches the controller to the cycle done is set.

============================================  =======
Phase                                         Cycles
============================================  =======
start                                         1
select settling (every macro enable low)      16
march, checkerboard background                2,560
march, solid background                       2,560
drain of the collar pipeline                  4
select settling                               16
clean start (clear pass)                      64
Total                                         5,221
============================================  =======

Every macro is tested within the same 5,120 march cycles. A 256x64 bank
performs 5,120 operations, a 64x64 state macro 1,280, and a 32x46 macro 640.
The select settling holds every macro enable low for 16 cycles after each
change of the collar select, because the select is not timed at the core
clock.

The testbench (``test=mbist``) measured 5,365 core cycles in runs 07 and 08, on the
RTL and on the final netlist, against the budget of 12,000. The count runs
from the slave taking byte 3 of the start packet to the answer of the poll
that showed done, so it includes the ring handshake and up to one poll
interval (19 ring cycles, about 160 core cycles).

2.3 Macros and fail bits
------------------------

The following table gives each macro's index, its instance and its fail bit.
Bank b of the corner turn is half x 4 + stream.

=====  ==========================================  ==================  =================
Index  Instance                                    Macro               Fail bit
=====  ==========================================  ==================  =================
0      u_engine_a.g_state[0].g_ram.u_ram.u_macro   fakeregfile_32x46   BIST_FAIL0 bit 0
1      u_engine_a.g_state[1].g_ram.u_ram.u_macro   fakeregfile_32x46   BIST_FAIL0 bit 1
2      u_engine_a.g_state[2].g_ram.u_ram.u_macro   fakeregfile_32x46   BIST_FAIL0 bit 2
3      u_engine_a.g_state[3].g_ram.u_ram.u_macro   fakeregfile_32x46   BIST_FAIL0 bit 3
4      u_engine_a.g_state[4].g_ram.u_ram.u_macro   fakeregfile_32x46   BIST_FAIL0 bit 4
5      u_engine_b.g_state[0].g_ram.u_ram.u_macro   fakeregfile_64x64   BIST_FAIL0 bit 5
6      u_engine_b.g_state[1].g_ram.u_ram.u_macro   fakeregfile_64x64   BIST_FAIL0 bit 6
7      u_engine_b.g_state[2].g_ram.u_ram.u_macro   fakeregfile_64x64   BIST_FAIL0 bit 7
8      u_engine_b.g_state[3].g_ram.u_ram.u_macro   fakeregfile_64x64   BIST_FAIL1 bit 0
9      u_corner.g_bank[0].u_ram.u_macro            fakeram_256x64      BIST_FAIL1 bit 1
10     u_corner.g_bank[1].u_ram.u_macro            fakeram_256x64      BIST_FAIL1 bit 2
11     u_corner.g_bank[2].u_ram.u_macro            fakeram_256x64      BIST_FAIL1 bit 3
12     u_corner.g_bank[3].u_ram.u_macro            fakeram_256x64      BIST_FAIL1 bit 4
13     u_corner.g_bank[4].u_ram.u_macro            fakeram_256x64      BIST_FAIL1 bit 5
14     u_corner.g_bank[5].u_ram.u_macro            fakeram_256x64      BIST_FAIL1 bit 6
15     u_corner.g_bank[6].u_ram.u_macro            fakeram_256x64      BIST_FAIL1 bit 7
16     u_corner.g_bank[7].u_ram.u_macro            fakeram_256x64      BIST_FAIL2 bit 0
17     u_fft.u_delay_ram.u_macro                   fakeregfile_32x46   BIST_FAIL2 bit 1
=====  ==========================================  ==================  =================

BIST_FAIL2 bits 2 to 7 read 0. The fault runs of the testbench
(``test=mbist_fault``) passed in runs 07 and 08 on the RTL and the final netlist. A
stuck bit in bank 3 set bit 12 alone, a bit stuck at 0 in word 31 of
engine A's macro 4 set bit 4 alone, and a bridge at word 16 in every macro
set bits 0 to 17. The bridge run now places the bridge at word 17 in
engine A's five macros and at word 16 in the others, so that words of both
parities are tested in one run. An RTL copy whose checkerboard ignores the
word's parity passed the word-16 run and fails this one.

2.4 Ring packets
----------------

Every packet is 18 bytes long, and packets are separated by at least one idle
cycle. In the following table h is the slice's hop count, its position on the
ring counted from 0 at the first slave after the master. Bytes 4 to 17 are
sent as 0.

=======================  ===============  ===========================================
Action                   Bytes 0 to 3     Answer
=======================  ===============  ===========================================
start                    h, 02, 04, 01    byte 17: 01 (OK), 02 (not ready, not
                                          executed) or 03 (busy)
start in every slice     FF, 02, 04, 01   none, bytes 16 and 17 pass unchanged
poll                     h, 01, 05, 00    byte 16: BIST_STATUS, byte 17: 01
read fail bits 0 to 7    h, 01, 08, 00    byte 16: BIST_FAIL0
read fail bits 8 to 15   h, 01, 09, 00    byte 16: BIST_FAIL1
read fail bits 16 to 21  h, 01, 0A, 00    byte 16: BIST_FAIL2
abort                    h, 02, 04, 02    byte 17: 01
=======================  ===============  ===========================================

A broadcast start that reaches a slice whose core is in reset or in its clean
start is held in the ring domain and executed when core-ready rises. The
following table gives the values that a poll reads.

===========  ================================================
BIST_STATUS  Meaning
===========  ================================================
00           no run since the last core reset
02           running
06           running, a fail bit is already set
01           done, every macro passed
05           done, at least one fail bit set
09           aborted
0D           aborted, a fail bit set before the abort
===========  ================================================

2.5 Traffic and state during a run
----------------------------------

From the cycle the start acts until the clean start after the march has
ended, the datapath is held in its restart. Samples are discarded without a
status bit, and bin_valid falls within four core_clk edges and stays low.
bin_re, bin_im and bin_chan hold their last values. The frames then in the
corner turn and the FFT are lost, and the march overwrites all 18 macros.

The clean start at the end writes zero into every branch-state word and every
FFT delay word, empties both corner-turn halves, and restarts the schedule,
the FFT and the stream rotation, which waits for a sample with tag 0. The
first frame after a run therefore equals the reference model started from
zero. The gains, FFT_SHIFT and STATUS keep their values. BIST_STATUS and the
fail bits hold the result until the next start or core reset.

The ring keeps forwarding during a run, and core-ready stays high, so polls
and other register accesses are answered as usual. The following table gives
the cases that can meet a run.

=================================================  ====================================================
Case                                               Outcome
=================================================  ====================================================
start while a run is in progress                   ignored
abort during the march                             march stops, 16 cycles of select settling and the
                                                   clean start follow, and done and aborted are set
                                                   81 core cycles after the core executes the abort
abort while idle, or after the march has ended     ignored
start and abort in one write (03 to BIST_CTRL)     abort during the march, start when idle, else
                                                   ignored
core reset during a run                            run ends with no result, BIST_STATUS reads 00, and
                                                   the clean start follows the reset
ring reset during a run                            no effect on the run
=================================================  ====================================================

The march in this table includes the select settling before it and the
drain after it, the phases in which the collar select is at BIST.

An abort keeps the fail bits found before it. The testbench measured the end
of an aborted run within 315 core cycles of the abort command in run 07,
polling included. A broadcast start runs the BIST of every slice in the same
cycles. The power of a BIST run has not been estimated.

3 Checks
========

The following table gives what was run on the test logic, and the run that
gave each result.

.. list-table::
   :header-rows: 1
   :widths: 34 52 14

   * - Check
     - Result
     - Run
   * - scan shift run on the final netlist (``make check-scan``)
     - 16 chains of 646 to 647 flops shift a 1,358-cycle pattern unchanged,
       with the 10 synchronizer stages off the chains
     - 07
   * - sign-off timing in shift
     - met at SS, TT and FF
     - 07
   * - BIST bench runs on the RTL and the final netlist
     - every run passes in 5,365 cycles, and the fault runs set exactly the
       expected bits
     - 07
   * - sign-off timing in mbist
     - met at SS, TT and FF
     - 07

No test patterns have been generated and no fault coverage is known. Capture
cycles (test_mode high, scan_en low) are not a signed-off mode. Equivalence
was checked with scan_en and test_mode at 0 only, and without the scan_out
ports. The BIST has run only against the project's simulation models of the
kit's macros.
