.. =============================================================================
.. interface.rst          Ports, ring protocol and register map
.. =============================================================================

==================================
Livingstonite-CHAN interface
==================================

1 Ports
=======

The block ``chan`` has the following ports. Every signal port is registered
inside the block, with no logic ahead of the first flip-flop or after the last.
Times are at the slow corner.

===============  ===  ====  =========  =========================================================
Port             Dir  Bits  Clock      Use
===============  ===  ====  =========  =========================================================
core_clk         in   1                core clock, 941 ps
core_rst_n       in   1                core reset, active low, synchronized inside
smp_data         in   20    core_clk   sample, [19:10] I and [9:0] Q, two's complement
smp_tag          in   2     core_clk   stream number of the sample
smp_valid        in   1     core_clk   sample present
bin_re, bin_im   out  12    core_clk   bin value, two's complement
bin_chan         out  12    core_clk   {stream[1:0], path[3:0], bin[5:0]}
bin_valid        out  1     core_clk   bin present
ring_clk         in   1                ring clock, 8 ns, asynchronous to core_clk
ring_rst_n       in   1                ring reset, active low, synchronized inside
ring_in_data     in   8     ring_clk   ring byte from the previous slave
ring_in_valid    in   1     ring_clk   ring byte present
ring_out_data    out  8     ring_clk   ring byte to the next slave
ring_out_valid   out  1     ring_clk   ring byte present
scan_in          in   16    test       scan chain inputs
scan_out         out  16    test       scan chain outputs
scan_en          in   1     static     scan shift enable, also the clock gates' test enable
test_mode        in   1     static     test mode, bypasses the reset synchronizers
===============  ===  ====  =========  =========================================================

The port budgets are the specification's. The following table gives them.

===============  =====================  ================================
Ports            Budget (func, mbist)   Budget (shift)
===============  =====================  ================================
smp_*            input delay 360 ps     4.0 ns of the 10 ns shift period
bin_*            output delay 470 ps    4.0 ns
ring_in_*        input delay 3.6 ns     4.0 ns
ring_out_*       output delay 3.6 ns    4.0 ns
scan_*           40% of the period      4.0 ns
===============  =====================  ================================

2 Samples
=========

A sample is taken on every core_clk edge with smp_valid high. The four streams
must arrive in the order 0, 1, 2, 3 by smp_tag. Gaps (smp_valid low) may occur
anywhere and cost nothing. The following table gives the outcome of each case.

====================================================  ========================================================
Case                                                  Outcome
====================================================  ========================================================
core reset, clear pass or BIST running                sample discarded, no status
rotation idle (after a clean start), tag not 0        sample discarded, no status
rotation idle, tag 0                                  accepted as tick 0, rotation starts
rotation running, tag equals the expected stream      accepted
rotation running, tag differs                         discarded, tag-error bit set, expected stream kept
====================================================  ========================================================

A sample lost upstream therefore makes the block discard the next three
samples, so every stream loses one sample and the streams stay aligned.

3 Bins
======

A bin is valid on every core_clk edge with bin_valid high. There is no
backpressure. bin_re, bin_im and bin_chan hold their last value while bin_valid
is low, through BIST too. bin_valid falls within four core_clk edges of
core_rst_n falling or of a BIST start, and a core reset clears bin_re, bin_im
and bin_chan within the same four edges. The last bin of
every frame leaves at most 4,096 + 256 cycles after that frame's last sample,
whether the input stops or goes on. Bins of one subband leave as a group of 64
in bit-reversed bin order, and the subbands leave in the order stream, then path. bin_chan names
each bin, so no reorder buffer is needed downstream. bin_valid stays low during
reset, the clear pass and BIST.

Every bin is the transform of requantized subband samples, whose I and Q lie
in the symmetric range -127 to +127 (plan section 4). A rounded value above
+127 gives +127 (0x7F), and a value of -128 or below gives -127 (0x81). The
code -128 never enters the FFT, so a signal that clips symmetrically adds no
offset to bin 0 of its subband. The FFT's 12-bit output clamp is the same in
every release. The following table gives the requantizer of each release for
a valid sample.

==========  ============  =======================  =======================
Release     Range         Rounded value -128       Rounded value -129
                                                   or below
==========  ============  =======================  =======================
1.1         -128 to +127  -128, no clip            -128, STATUS[1] set
1.2 to 1.4  -127 to +127  -127, STATUS[1] set      -127, STATUS[1] set
==========  ============  =======================  =======================

The ports, the register map and the throughput are the same in every
release, and so is the latency with continuous input. Before release 1.4 a
frame left only after about 100 further samples, so the bound above holds
from release 1.4 on. ID reads 0xC4 in every release, so a read of the map
cannot tell them apart.

4 Register ring
===============

4.1 Packets
-----------

A packet is one unbroken run of bytes with ring_in_valid high. Packets are
separated by at least one idle cycle. Every slave forwards every byte,
changing only the bytes named below. A byte taken from ring_in_data at one
ring_clk edge is driven on ring_out_data after the next edge. Every packet has
P = 12 pad bytes and is 6 + P = 18 bytes long. The following table gives the
layout.

========  ===============  ============================================================
Byte      Field            Value
========  ===============  ============================================================
0         hop              see 4.2
1         command          0x01 read, 0x02 write
2         address          register address
3         write data       data for a write, 0 for a read
4 to 15   pad              0, forwarded unchanged
16        read data        sent as 0, replaced by the register value only in a read
                           answered OK, otherwise forwarded unchanged
17        status           sent as 0; the addressed slave puts its status here
========  ===============  ============================================================

The command executes once bytes 0 to 3 have arrived in one run. A run that
ends before byte 3 executes nothing. A packet cut after byte 3 has executed its
command and loses its answer. Every write but a STATUS clear and a BIST_CTRL
write with both bits set can be repeated without harm. A repeated clear can
erase a STATUS bit that an event set again, and a repeated BIST_CTRL write of
0x03 aborts the run that the first one started, or starts one after the first
aborted. Before repeating either, the master reads STATUS or BIST_STATUS.

4.2 Hop count
-------------

The following table gives what a slave does with each hop value.

===========  ==========================  =============
Hop          Action                      Forwarded hop
===========  ==========================  =============
0x00         execute                     0x80
0x01..0x7F   forward only                hop - 1
0x80..0xFE   forward only (served)       unchanged
0xFF         broadcast, see below        0xFF
===========  ==========================  =============

A broadcast write to BIST_CTRL whose data has bit 0 set acts as a start alone
(the power-on BIST start), and its other bits are ignored. Other broadcasts
are forwarded and not executed. A broadcast leaves the read-data and status
bytes unchanged. A broadcast start that arrives while the core is not ready is
held in the ring domain and executed once core-ready rises. A second broadcast
start while one is held is merged with it.

4.3 Status
----------

The following table gives the status codes.

======  ==========  ============================================================
Code    Name        Meaning
======  ==========  ============================================================
0x00    unserved    no slave executed the packet
0x01    OK          executed; for a read, byte 16 holds the value
0x02    not ready   the core is in reset or in the clear pass after a reset
0x03    busy        refused, or not acknowledged by byte 16
0x04    error       bad command, unmapped address, or write to a read-only register
======  ==========  ============================================================

Busy means that the access was refused because an earlier command still
waited (nothing executed), or that its handshake did not end by byte 16, in
which case it may still execute. Beyond the promise of 4.4 for back-to-back
packets, when busy arises is free.

4.4 Register handshake
----------------------

The registers live in the core domain and are reached by a four-phase request
and acknowledge. The ring side holds address, write data and the write flag
while the request is high, raises the request only while its synchronized
core-ready is high and its synchronized acknowledge is low, and drops it when
the acknowledge arrives or core-ready falls. The core side, after its own
reset, ignores the request until it has seen it low, and it executes nothing
while its core-ready is low. It performs each access once, holds the read data
and the error flag, and raises the acknowledge. An access that is answered
with not ready has therefore never been executed. With no earlier access in
progress and core_clk at its rated 941 ps, the core executes an access within
three ring_clk cycles after the slave takes byte 3.

The pad count covers one full handshake, including the previous access's
return to zero, plus the round trip through the slave. Back-to-back packets to
one slave, separated by one idle cycle, therefore complete without a busy
answer.

4.5 Resets
----------

Each reset must be held low over at least two rising edges of its own clock.
At power-up both clocks run with both resets low, and ring_clk gives at least
four edges with ring_rst_n low before core_rst_n rises. Until then the ring
side's flip-flops hold no defined value and can raise a request, which a
running core would execute.

A ring reset stops ring_out_valid within four ring_clk edges (two
synchronizer stages and the slave's reset register). After the reset the slave
decodes and forwards nothing until it has seen ring_in_valid low, so the tail
of a cut packet never reaches the next slave. A packet that starts fewer than
four ring cycles after ring_rst_n rises is dropped whole, and one that starts
four or more cycles after it is served. A ring reset drops a held broadcast
start. A core reset makes the slave answer every access to this slice with
not ready, while it keeps forwarding.

5 Register map
==============

Addresses and data are 8 bits. The following table lists the registers.

===========  ============  ======  =======  ======================================================
Address      Name          Access  Reset    Bits
===========  ============  ======  =======  ======================================================
0x00         ID            RO      0xC4     identity
0x01         TAPS          RO      15       half-band tap count
0x02         FFT_SHIFT     RW      0x00     [5:0] shift of FFT stage 1 to 6
0x03         STATUS        RW1C    0x00     [0] tag error, [1] saturation, [2] FFT overflow
0x04         BIST_CTRL     WO      -        [0] start, [1] abort; reads 0
0x05         BIST_STATUS   RO      0x00     [0] done, [1] running, [2] any fail, [3] aborted
0x08         BIST_FAIL0    RO      0x00     fail bits of macros 0 to 7
0x09         BIST_FAIL1    RO      0x00     fail bits of macros 8 to 15
0x0A         BIST_FAIL2    RO      0x00     fail bits of macros 16 to 21
0x40..0x7F   GAIN          RW      0x40     gain of {stream, path} = address - 0x40
===========  ============  ======  =======  ======================================================

Bits that the table does not name read 0, and writes to them are ignored.

A stray tag sets STATUS[0] two core_clk edges after the edge that takes the
sample. STATUS[1] is set by a clip in any split, or by a clip in the
requantizer on a valid sample. In release 1.2 a rounded requantizer value of
exactly -128 is a clip and sets it (section 3).

Macros are numbered engine A state RAMs first, then engine B, then the
corner-turn banks 0 to 7 (bank = half x 4 + stream), then the FFT delay RAM.
At 15 taps that is 0 to 4, 5 to 8, 9 to 16 and 17. Fail bits of macros that do
not exist read 0.

6 Where requests meet
=====================

The following table gives the outcome wherever two requests meet on one
register or resource.

============================================================  ==========================================================
Case                                                          Outcome
============================================================  ==========================================================
STATUS bit set by hardware in the cycle a write clears it     set wins
BIST start while BIST runs                                    ignored
BIST abort while BIST is idle                                 ignored
start and abort written together                              abort if running, else start
gain write during a frame                                     applies from the next corner-turn frame
FFT_SHIFT write during a frame                                a group takes the value held 76 core_clk cycles before
                                                              its first bin leaves
access while the previous one is returning to zero            waits, within the pad bytes
access while an earlier command still waits for its request   busy, nothing executed
access during the clean start after a core reset              not ready, nothing executed
access while the core is in reset                             not ready, nothing executed
bad access while the core is not ready                        error for a bad command, otherwise not ready
core reset during an access                                   the access completes once or answers not ready
two packets for one slave in flight on the ring               served in ring order, one handshake each
corner-turn read and write                                    never in one bank (different halves)
FFT delay RAM read and write                                  never on one address in one cycle
============================================================  ==========================================================

7 Test
======

In shift mode test_mode and scan_en are high and both clock pins are driven
by the tester at 10 ns, in phase. Every flip-flop except the synchronizers'
is on one of 16 scan chains of equal length within 10%. The ASAP7 scan flop
(SDFHx1) has an inverting output, so a chain inverts at every stage. A chain
passes between the core_clk and ring_clk trees only through a lockup latch.
The clock gates take scan_en on their test enable, and test_mode bypasses the
reset synchronizers.

Memory BIST is started by a write of 1 to BIST_CTRL bit 0, or by a broadcast.
BIST_STATUS shows done and any fail, and BIST_FAIL0 to BIST_FAIL2 give each
macro's result.
