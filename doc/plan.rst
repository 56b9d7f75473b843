.. =============================================================================
.. plan.rst          Livingstonite-CHAN specification
.. =============================================================================

===============================================
Livingstonite-CHAN channelizer slice: the plan
===============================================

1 Design
========

Livingstonite-CHAN is one channelizer slice of a radio-astronomy correlator
F-engine. It is built in ASAP7 as a single hardened block, ``chan``, and the
chip places 32 copies, one per antenna pair. The block runs at 1.0625 GHz
(941 ps) at the slow corner (SS, 0.63 V, 100 C).

Four complex streams (two antennas, two polarizations) enter interleaved at one
10-bit I and Q sample per cycle. A four-level tree of two-channel complex
half-band splits divides each stream into 16 subbands. The subbands are
requantized to 8-bit I and Q in the symmetric range -127 to +127, gathered
into 64-sample frames by a ping-pong corner turn, and transformed by a
streaming 64-point FFT. One 12-bit bin leaves per cycle with its 12-bit
channel index, so each stream gives 1,024 channels of 259 kHz.

The tree follows the cascaded polyphase split stages of the satellite
demultiplexer (DEMUX) described in "Analysis of Design Alternatives on Using
Dynamic and Partial Reconfiguration in a Space Application", section 2
(Reconfigurable Digital Video Broadcast On-Board Processor), applied here to
complex samples.

The following table lists the units in data-flow order.

============================  =====================================================  ============================
Unit                          Function                                               Macros (15 taps)
============================  =====================================================  ============================
chan_input                    port registers, stream rotation, tick
chan_split_sched              slot tables, level-1 pair registers, edge FIFOs
chan_split_engine (A, B)      split datapath, state read and write-back              5 x 32x46 (A), 4 x 64x64 (B)
chan_requant                  gain, round and clamp to -127 to +127
chan_corner                   word gather, ping-pong banks, read sequencer           8 x 256x64
chan_fft64                    radix-2\ :sup:`2` single-delay-feedback FFT            1 x 32x46
chan_output                   output registers
chan_ring_slave               ring protocol, ring side of the register handshake
chan_regs                     register map, core side of the handshake
chan_mbist                    March C- controller, clean-start sequencer
============================  =====================================================  ============================

Every RAM is reached through a wrapper that holds its BIST collar
(``chan_ram_1r1w_32x46``, ``chan_ram_1r1w_64x64``, ``chan_ram_sp_256x64``).
Clock gates, synchronizers and reset synchronizers are wrappers too
(``chan_clock_gate``, ``chan_sync``, ``chan_reset_sync``). The ports, the ring
protocol and the register map are specified in the interface document.

2 Arithmetic conventions
========================

Samples are two's complement. Rounding is round half up, written
rnd(v, s) = (v + 2\ :sup:`s-1`) >> s with an arithmetic shift (rnd(v, 0) = v).
sat\ :sub:`n`\ (v) clamps v to the n-bit range. Every saturation sets a sticky
status bit. The reference model implements every rule of sections 3 to 7 bit
for bit, and the testbench compares the block with it. The sources under
``rtl/``, ``model/`` and ``tb/`` are those of release 1.1, and release 1.2's
are their patched copy (section 13).

3 Split tree
============

3.1 Input and rotation
----------------------

The sample ports are registered. A sample is accepted, and counts as a tick,
when it is valid, the core is running (the clean start of section 8 has ended
and no BIST runs), and its tag equals the expected stream. After every clean
start the rotation is idle and samples are discarded until the first valid
sample with tag 0, which is tick 0. The expected stream then cycles 0, 1, 2, 3.

While the rotation runs, a valid sample with another tag sets the tag-error bit
and is discarded, and the expected stream does not advance. A sample lost
upstream therefore costs each stream exactly one sample, and the four streams
stay aligned. Tick t carries sample t div 4 of stream t mod 4.

3.2 Complex half-band split
---------------------------

The half-band prototype h has N taps (N = 15; 11 and 19 are accepted), with
centre c = (N-1)/2, h[c] = 1/2, h[c+d] = h[c-d], and h[c+d] = 0 for even d other
than 0. The split filter is g[k] = h[k] j\ :sup:`k-c`, which passes the band
above zero frequency. Its centre tap stays real and the other taps become
imaginary and antisymmetric.

A branch's input u[n] is complex with 10-bit I and Q. Visit m consumes u[2m] and
u[2m+1] and produces one low and one high sample. With n0 = 2m+1-c:

* B = u[n0] 2\ :sup:`F-1`
* D = sum over odd d from 1 to c of H\ :sub:`d` (u[n0-d] - u[n0+d]), where
  H\ :sub:`d` is the signed integer coefficient of ``model/chan_model.py``
  (h[c+d] 2\ :sup:`F` with the sign of j\ :sup:`d-1` folded in)
* A = jD, so A.re = -D.im and A.im = D.re
* high = B + A, low = B - A, each part sat\ :sub:`10`\ (rnd(v, F))

The coefficient scale is F = 12. The coefficients are minimax designs with the
narrowest transition that keeps 50 dB of stopband after quantization, which
matches the 8-bit output. The following table gives them.

=====  ===================  ==========================  ========  =========
Taps   Transition (x fs)    H_d for d = 1, 3, 5, ...    Ripple    Stopband
=====  ===================  ==========================  ========  =========
11     0.115                1241, 273, 62               0.050 dB  50.7 dB
15     0.0875               1267, 334, 120, 35          0.049 dB  50.7 dB
19     0.070                1280, 368, 161, 69, 25      0.054 dB  50.1 dB
=====  ===================  ==========================  ========  =========

The transition is given on each side of 0 and fs/2 of the branch's rate. At 15
taps the sum D needs 23 signed bits before rounding. The high output holds the band from 0 to fs/2
of the branch's rate fs and the low output the band from -fs/2 to 0. The state
of a branch holds the odd-phase samples u[2m+1-2i] for i = 1 to (N-1)/2 and the
even-phase samples u[2m-2i] for i = 1 to (N-3)/4. At 15 taps that is 10 samples
of 20 bits, 200 bits, packed at the branch's address across the engine's
macros.

3.3 Subbands and channels
-------------------------

A subband is named by its path, the four split choices from level 1 (path[3])
to level 4 (path[0]), 0 for low and 1 for high. The channel index is
{path[3:0], bin[5:0]} and bin_chan is {stream, path, bin}. No frequency shift is
applied between levels. Each subband is still one contiguous band of
16.6 MHz, but the channel index is a permutation of frequency order. With
fs = 265.625 MHz per stream, channel {path, k} is centred at

    f = fs (-1/2 + r/16 + k/1024),  r = {path[3], ~path[2], ~path[1], ~path[0]}

Level 1's high output is the upper half of the band, and at every later level
the high output is the lower half of its band, because decimation by two
without a shift folds the upper half of each band below zero. Within a subband
the bins run in frequency order and bin 0 lies on the subband's lower edge, so
bin 0 carries the split's transition band and is aliased with the top of the
subband below. The reference model checks with tones on seven bins of every
subband, at 11, 15 and 19 taps, that each tone peaks in the channel that this
map names. A real split, tried in the same test, sends tones at +0.2 fs and
-0.2 fs into one subband.

3.4 Schedule
------------

Engine A runs level 1 in the slots with slot mod 8 from 4 to 7 (stream = slot
mod 8 - 4) and level 3 in the others. Engine B runs levels 2 and 4 in four slots
each of every eight. Slot = tick mod 64. Each engine issues at most one visit a
cycle, and the four levels have 4, 8, 16 and 32 branches. The slot tables are
generated by ``model/sched_table.py`` into ``rtl/chan_sched_pkg.sv``.

Level 1 issues on the ticks. Levels 2, 3 and 4 each walk the table with a
pointer of their own. A pointer level with the tick position issues its
slot's visit in the tick, as the table places it. When its engine is free in
a cycle (no tick, or a tick whose engine slot is already done), a pointer may
move ahead by one slot: at once past a slot without a visit of its level, and
to a visit only when the visit's two operands have landed (the edge's FIFO
holds two samples with no read pending) and, for levels 2 and 3, the next
level's pointer is further ahead. Level 4 takes engine B before level 2. Each
level therefore issues its visits in table order, every FIFO is read in
order, the two level-4 children of a parent stay adjacent, and every result
equals the table's. With continuous input no pointer leaves the tick
position. When the input stops or slows, the visits owed to samples already
taken issue without further ticks, so every frame fills its corner-turn half
(section 12.4). A pointer runs at most 127 slots ahead.

The engines run free: every stage advances every cycle. A visit issued in cycle
c reads the branch state in cycle c, registers the read data in cycle c+1 as it
arrives, and writes the shifted state back in cycle c+2. Read to write-back is
therefore 2 cycles, inside the 7-cycle limit. The low and high results enter the
children's FIFOs at the end of cycle c+7, so a visit issued in cycle c+L, with
L = 8, can use them.

Each parent-to-child edge has a FIFO of three 20-bit samples (56 edges, 3,360
flops). A landing result is written at the FIFO's tail, and a child visit takes
the two oldest entries. A visit is valid from the first period (64 ticks) that
the table gives for its slot, so that every branch starts with its first pair.
The schedule model proves two rules in ticks, for every latency in the range
that it reports:

* a child never uses a sample whose parent visit was issued fewer than L ticks
  earlier;
* counting a sample from its parent's issue, no edge ever holds more than three
  samples that its child has not read.

Ticks are never denser than cycles, so both rules also hold with input gaps of
any length for visits at the tick position. A visit ahead of it waits for its
operands, and its parent level stays behind its pointer, so both rules hold
for it by construction. The model also simulates the schedule cycle by cycle with random
gaps (1 to 16 cycles after each of the 64 slot phases, and gaps of up to 20,000
cycles) and checks every FIFO for use before landing and overwrite before use.

The table holds for every latency from 1 to 8 ticks and fails at 9. The limit
comes from level 2: a level-2 visit must fall between 12 + s + L and 28 + s
ticks (mod 16) after the pair of level-1 visits it uses, and for L of 9 or more
no four slots of an aligned eight can hold level 2. The engines therefore have
exactly L = 8, with no headroom, and the RTL asserts it. Finding DR-1 asked for
7 to 13, a range that assumed tick-gated engine stages, which this design does
not have.

The table visits the two level-4 children of one level-3 parent in consecutive
level-4 slots, and all 32 level-4 visits that produce sample m lie in one window
of 64 ticks. Every subband of every stream therefore has one time alignment.

4 Requantizer
=============

A level-4 sample x (10-bit I and Q) is scaled by the gain g of its stream and
subband (8-bit unsigned, reset value 64). Each part is rounded to
v = (x g + 128) >> 8 and clamped to the symmetric range -127 to +127, so the
code -128 (0x80) never leaves the requantizer. The following table gives the
clip rule.

===================  ================  ======
Rounded value v      Output            Clip
===================  ================  ======
+128 or above        +127 (0x7F)       yes
-127 to +127         v                 no
-128 or below        -127 (0x81)       yes
===================  ================  ======

A clip of either part of any lane on a valid sample sets the saturation bit
(STATUS[1]), like a clip in a split. A value of exactly -128 is a clip. The
unit's synchronous reset keeps priority over the clamp, so the output
registers and the saturation flag load zero in every reset cycle.

The range is symmetric because one-sided clipping biases a symmetric signal.
With a range of -128 to +127, a signal that clips on most samples lands about
half at +127 and half at -128, so its mean tends to -0.5 code. The FFT turns
that offset into a spike in bin 0, the DC bin, of every subband. With
-127 to +127 the clipped samples carry no such offset. The split engines keep
their 10-bit range, and the FFT keeps its 14-bit internal and 12-bit output
clamps. Release 1.1 has the range -128 to +127 (section 13.1).

The requantizer loads its active gains from the registers when the first
level-4 result of a corner-turn frame arrives, and that result already uses the
new values. A gain write therefore never changes a frame in flight.

5 Corner turn
=============

Frame f holds the level-4 samples 64f to 64f+63 of all 64 subbands. A 64-bit
word holds the four subbands of one stream s and one level-3 parent q
(path[3:2]) at one time index m, with lane path[1:0] in bits 16 lane + 15 to
16 lane and each lane {I[7:0], Q[7:0]}. Frame f is written into half f mod 2.
The following table gives the mapping.

=================  ==============================
Item               Value
=================  ==============================
Bank               half x 4 + s
Word address       {q[1:0], m[5:0]}
Writes             four ticks a word on average, bursts of two
Reads              one word a cycle, lane path[1:0]
Read order         stream, then path, then m
=================  ==============================

A half is full when all its 1,024 words are written. The reader starts a full
half whenever it is idle, reads 4,096 words in 4,096 cycles, and then marks the
half empty. The FFT receives each subband's 64 samples in consecutive cycles,
with a start marker on m = 0. With continuous input the reader finishes a half
before the writer returns to it, and the margin is given in section 12. In
gaps the level pointers run ahead, but only to visits whose samples have
arrived, and the schedule model finds no smaller margin than with continuous
input. A read and a write never meet in one bank.

6 FFT
=====

The FFT is a 64-point radix-2\ :sup:`2` single-delay-feedback pipeline with
W = 14-bit I and Q inside. Input samples are sign-extended from 8 bits. Stage i
(i = 1 to 6) has span S = 64 >> i and combines a = y[b+n] with v = y[b+n+S] for
each block of 2S samples starting at b and n from 0 to S-1:

* in stages 2, 4 and 6, v is first multiplied by -j (re, im becomes im, -re,
  each part saturated to W bits) when (b+n) AND 2S is not zero;
* y'[b+n] = sat\ :sub:`14`\ (rnd(a + v, sh\ :sub:`i`)) and
  y'[b+n+S] = sat\ :sub:`14`\ (rnd(a - v, sh\ :sub:`i`)).

With 8-bit inputs only stage 6 can pass the 14-bit limit, and the 12-bit
output clamp that follows it gives the same bin and overflow flag, so the RTL
widens each stage instead of saturating. Assertions check on valid data that
every twiddle product fits its word.

After stages 2 and 4 each element n is multiplied by W\ :sub:`64`\ :sup:`e`.
After stage 2, e = (n AND 15) x bitrev\ :sub:`2`\ ((n >> 4) AND 3). After stage
4, e = 4 x (n AND 3) x bitrev\ :sub:`2`\ ((n >> 2) AND 3). The twiddle is
(round(1024 cos 2 pi e/64), round(-1024 sin 2 pi e/64)), and the product is
sat\ :sub:`14`\ ((p + 512) >> 10) for each part. Output position n carries bin
k = bitrev\ :sub:`6`\ (n) with value sat\ :sub:`12`\ (y\ :sub:`6`\ [n]).
The first bin of a frame leaves 76 core_clk cycles after its first sample
enters stage 1.

The scaling shifts sh\ :sub:`i` are bits i-1 of the FFT scaling register. They
are captured for the whole frame when its first sample enters stage 1 and
travel with the frame's start marker, so a write never changes a frame in
flight. The pipeline advances every cycle, and each stage restarts its counter
from the start marker. A frame can therefore start in any cycle while the
previous one drains. With the level pointers of section 3.4 every frame
leaves within the bound of interface section 3, whether the input stops or
goes on. The 32-sample delay of stage 1 is the 32x46 macro. Its pins are driven from
flip-flops, which costs a cycle on the write side, so it is read three
addresses ahead, and a read and a write never use one address in one cycle.
The 16, 8, 4, 2 and 1 delays are flip-flops.

7 Output
========

bin_re, bin_im, bin_chan and bin_valid are driven by flip-flops. There is no
backpressure. With continuous input one bin leaves every cycle in steady state.

8 Clean start, resets and modes
===============================

After every core reset and every BIST run, a clear pass writes zero into every
state word of both engines and every FFT delay word through the macros' write
ports (64 cycles). The scheduler, the FIFOs, the corner turn (both halves
empty) and the FFT restart, and the rotation waits for tag 0. The first frame
after a reset or a BIST run therefore equals the model started from zero.

All flip-flops that hold control state have a synchronous reset taken from the
synchronized reset through a reset register in each unit, because the kit's
scan flops have no asynchronous reset. Four kinds of data flip-flop have none:
the sample port registers (no logic may stand ahead of them), the macros'
read-data registers (no logic may stand between a macro and its register), the
edge FIFO entries (always written before they are read), and the handshake's
data registers (read only under the request or acknowledge that qualifies
them, which a reset on the other side could otherwise clear while it is still
seen). The following table states what a reset of one domain
alone does.

======================  =====================================================================
Event                   Behaviour
======================  =====================================================================
core_rst_n alone        datapath and registers to reset values, bin_valid low, samples
                        refused. Core-ready rises at the 83rd core_clk edge after core_rst_n
                        rises, as the clear pass ends, and the first sample taken is the one
                        at the 84th edge. The ring slave keeps forwarding and answers this
                        slice's accesses with not ready.
ring_rst_n alone        ring output stops, the core keeps running with its register values,
                        and the handshake restarts from request low. A command taken before
                        the reset may execute or not, never twice. After its reset the slave
                        decodes and forwards nothing until it has seen ring_in_valid low.
BIST start              samples refused, bin_valid low, registers kept. At the end of the
                        march, or on an abort, the clean start runs, and done (or aborted) is
                        set when it ends.
======================  =====================================================================

The collar select changes twice in a BIST run. After each change every macro
enable (functional, clear and BIST) is held low for 16 cycles, so that the
select has settled at every macro before the next access.

The following table lists the modes.

=======  =========  =======  ===========================  ==================================
Mode     test_mode  scan_en  Clocks                       Collar select
=======  =========  =======  ===========================  ==================================
func     0          0        core 941 ps, ring 8 ns       functional (case analysis)
mbist    0          0        core 941 ps, ring 8 ns       BIST (case analysis)
shift    1          1        both 10 ns, in phase         free, timed against 10 ns
=======  =========  =======  ===========================  ==================================

9 Clocks and crossings
======================

core_clk has one tree from its pin, gated by ICGs, with the macros' clock pins
on the register tree. ring_clk has its own small tree near the ring slave. The
two clocks are asynchronous in func and mbist. The only crossings are the
register request (synchronized in the core), the acknowledge and the core-ready
flag (synchronized in the ring domain), the data held stable under them, and
the two reset synchronizers. Each crossing is bounded by set_max_delay
-ignore_clock_latency with set_false_path -hold in every mode, shift included,
because the two trees differ in insertion delay.

10 Memories and BIST
====================

The following table lists the macros. The kit's views are used in place. The
project has its own simulation models (``sim/``) because the kit's register-file
models have the wrong ports and its RAM model merges writes.

==================  ===============  =====  ====================  ===========
Macro               Size (um)        Count  Use                   Pins
==================  ===============  =====  ====================  ===========
fakeregfile_32x46   6.08 x 16.80     5 + 1  engine A state, FFT   left, M4
fakeregfile_64x64   8.36 x 28.00     4      engine B state        left, M4
fakeram_256x64      16.72 x 42.00    8      corner turn           left, M4
==================  ===============  =====  ====================  ===========

One controller broadcasts March C- (10 operations a word) with a checkerboard
and then a solid background to every collar at once, over addresses 0 to 255.
Each collar qualifies its writes and compares only where the address bits above
its macro's depth are zero, registers the read data as it arrives, and keeps a
sticky fail bit, readable over the ring. Samples are refused and bin_valid is
low while BIST runs.

11 Floorplan and power
======================

The outline is an L: a rectangle W = 2H less a notch at the lower right of
0.3W by 0.45H, which holds the slice's digitizer interface and
down-converter. Data flows from the notch's vertical edge, where the samples
enter, to the left edge, where the bins leave. The die and core are drawn as
L polygons. The following table gives the regions (x in units of W, y in
units of H unless given in um).

=============================  ===========================  ==================================================
Region                         Place                        Contents
=============================  ===========================  ==================================================
Input                          x 0.62 to 0.70, y 0 to 0.45  smp\_ pins on the notch's edge, input registers
Engines                        x 0.62 to 1.0, y 0.45 to 1   engine B's macros along the top edge, engine A's
                                                            above the notch, both at the inner corner
Corner turn                    x 0 to 0.35                  4 banks flush with the top edge, 4 with the bottom,
                                                            in mirrored facing pairs sharing a pin channel
FFT                            x 0 to 0.55, y 44 um to      between the bank rows and east of them, its 32x46
                               H - 44 um                    inside the region, bin\_ pins on the left edge
Requantizer, registers, BIST   x 0.35 to 0.62               above and below the FFT, next to the engines
Ring                           top edge, x 0.40 to 0.55     ring, clock and reset pins, ring slave
=============================  ===========================  ==================================================

Regions guide placement and are not fences. Scan pins spread along the top
edge. Signals route on M1 to M7. The grid has M1 and M2 rails, M5 vertical
and M6 horizontal straps over the logic and the macros (whose supply pins are
M4), M7 vertical straps under the M9 straps (M8 runs parallel to M6 and meets
the lower grid only through M7), and M8 and M9 straps that are the block's
supply pins. IR drop is judged on this one level, and at the top the chip
grid's own drop adds to the block's. At the typical corner the macros draw
8 x 2.0 + 10 x 1.2 = 28 mW (estimates). The first drop run (run 07) read
2.31% on VDD and 1.92% on VSS at the specified macro powers with M7 to M9 at
a 21.6 um pitch, worst at engine A's macros above the notch, where the
nearest M8 strap was 18 um away. M7, M8 and M9 therefore run at a 10.8 um
pitch. Routing uses about 1% of M7, and M8 and M9 carry no signals. A
register file is only 6 to 8 um wide, so the core's M5 straps met each of its
M4 stripes once or twice, and at sign-off's macro power the drop between the
grid and the macro reached 32 mV. Each register file therefore has M5 straps
of its own at 1.08 um and M7 straps at 2.16 um, which join the core's M6
straps to M8 above it. M6 keeps the core's pitch because signals use about a
quarter of its tracks over engine A.

12 Sizes and margins
====================

12.1 Macros and state
---------------------

The state of a branch is 20 x (3N - 5)/4 bits: 140 at 11 taps, 200 at 15 and
260 at 19. Engine A stores it in ceil(bits/46) macros of 32 words (4, 5, 6) and
engine B in ceil(bits/64) macros of 64 words (3, 4, 5), so the block has 16, 18
or 20 macros. At 15 taps the macro area is 5 x 102.1 + 102.1 + 4 x 234.1 +
8 x 702.2 = 7,167 um\ :sup:`2`.

12.2 Outline
------------

The outline handed to chip integration is the die, so the proportions hold
for the die and not for the core. The die is a rectangle with W = 2H exactly,
less a notch at its lower right of at least 0.30 W by 0.45 H. The notch is
snapped outward, to the site (0.054 um) in width and to a rail pair (0.54 um)
in height, so that a neighbour sized to the specification's notch fits in it.
The core is the die less a margin of 1.08 um on every side, so the notch of
the core's L has the same size as the die's. H is the smallest whole number
of rail pairs at which the synthesized cells and macros (LEF footprints) fill
at most 54% of the core's L.

The first outlines applied the proportions to the core, and the die was the
core grown by the margin. At the run 07 outline (core 241.92 x 120.96 um,
die 244.08 x 123.12 um) the die had W = 1.98 H and a notch of 72.58 x 54.54
um, 29.7% x 44.3% of the die. A block sized to the specification's notch of
that die (73.22 x 55.40 um) would have overlapped the slice by 0.65 x 0.86
um. The outline was therefore derived again from the die, with the same
frozen netlist (section 12.3).

12.3 RTL freeze
---------------

The RTL is frozen at commit ebc6386, after the first routed block and full
sign-off run (run 07) called for no RTL change. The frozen RTL
synthesizes to 45,106 cells, 6,406.1 um\ :sup:`2` of cells (LEF footprints)
and 7,167.1 um\ :sup:`2` of macros, 13,573.2 um\ :sup:`2` in all. At H =
122.58 um (227 rail pairs) the core's L holds 25,171.3 um\ :sup:`2`, a
starting utilization of 53.9%. One rail pair lower (H = 122.04 um) it holds
24,968.2 um\ :sup:`2`, which would be 54.4%. The flow builds the outline from
the frozen die height (``frozen_die_height`` in the flow's setup), and the
floorplan stage prints this derivation. The following table gives the outline.

===================  ==========================================================
Item                 Value
===================  ==========================================================
Die                  245.16 x 122.58 um (W = 2H), bounding box 30,051.7 um\ :sup:`2`
Notch                73.548 x 55.62 um at the lower right (30.0% x 45.4% of the die)
Die polygon          (0, 0), (0, 122.58), (245.16, 122.58), (245.16, 55.62),
                     (171.612, 55.62), (171.612, 0) um
Core                 243.00 x 120.42 um, origin (1.08, 1.08) um
Core notch corner    (170.532, 56.70) um
Core L area          25,171.3 um\ :sup:`2`
===================  ==========================================================

A later RTL change needs a reason from a report, a review or a failing
test, named in its commit. Releases 1.2 and 1.3 make the symmetric
requantizer as an ECO on the frozen design's database (section 13). Release
1.4 changes ``rtl/`` after a failing test: the level pointers of the split
schedule (section 3.4, DR-15, commits 9b6e86c and 404dfec), and the
requantizer change of release 1.2 applied in place (commit 6cb2c72). The
outline stays the frozen one.

12.4 Schedule and corner-turn margins
-------------------------------------

The slot tables hold for engine latencies of 1 to 8 ticks (section 3.4). With
continuous input the schedule model finds 8 free cycles between the reader's
last read of a half and the writer's first write into it, and the reader waits
no cycle between frames, so one bin leaves per cycle. Level-4 words are
written in bursts of one every two ticks, one word every four ticks on
average.

``model/sched_table.py --gaps`` also runs the level pointers cycle by cycle
(``simulate_pointers``). The following table gives its cases at commit
478eef6, with the time
from a frame's last tick to the fill of its half and the smallest corner-turn
margin. Every case has no use before landing, no overwrite, no branch revisit
within 3 cycles and every frame filled.

========================================  ================  ===============
Input                                     Fill after the    Corner-turn
                                          last tick         margin
========================================  ================  ===============
continuous, 4 frames                      110 cycles        8 cycles
gap pattern of the tick-only check        94 to 118         8
stop after frame 0                        110               none (one frame)
half rate after frame 0                   88 to 118         4,010
quarter rate after frame 0                85 to 110         12,315
bursts of 1 to 64 ticks from frame 2      94 to 110         8
========================================  ================  ===============

On the patched copy at commit 404dfec, the bench's ``test=stop`` and
``test=rate`` measured the last bin 4,273 to 4,279 cycles after a frame's last
sample (bound 4,352).

12.5 BIST time
--------------

The 256-word banks set the time: 2 x 10 x 256 = 5,120 operations, plus 2 x 16
cycles of select settling, the collar pipeline and the 64-cycle clear pass,
5,221 cycles from the start to done, against the budget of 12,000. The
bench measures 5,365 at the ports, which includes the ring packets.

12.6 Register access time
-------------------------

A register access needs one full four-phase handshake, and the previous access
may still be returning to zero. In the worst case (a cut packet, one idle
cycle, then a read that waits for the earlier access's return to zero) the
answer is known at byte 8 in simulation, and at byte 11 with one more ring
cycle of synchronizer delay on each of the three acknowledge edges. The read
data byte is byte 16 with P = 12 pad bytes, which leaves 4 ring cycles of
margin; P = 8 would leave none. The core side takes about 4 core cycles
(3.8 ns), under one ring period.

13 Releases and the requantizer ECO
===================================

13.1 Releases
-------------

Release 1.2 changes only the requantizer's range (section 4). It is made as
an ECO on the final database of release 1.1, which is signed off and frozen,
so that release 1.1's RTL, scripts and database stay as they are. Release
1.3 changes the flow from the scan order to the post-route hold stage
(section 14), which gives a new base database, and the same ECO is made on
it. Release 1.4 adds the level pointers of the split schedule (section 3.4),
so that every frame leaves within the bound of interface section 3 when the
input stops or slows. The bench that sees them is a patch (section 13.5),
and the locked bench of the base configuration cannot see them (its mutants
fell to 80%, review row LP-1), so release 1.4 is one design: ``rtl/`` holds
the requantizer change too, and the block is laid out anew from it. The
following table gives the releases and the commits that build them.

=======  ==============================================  =============================  ============
Release  Built from                                      Sign-off                       Requantizer
=======  ==============================================  =============================  ============
1.1      ``rtl/`` and ``flow/`` at commit 6d0b1fe         signoff/chan.toml at 6d0b1fe   -128 to +127
1.2      release 1.1's final database edited by the      signoff/chan_eco.toml at       -127 to +127
         ECO, with the patches in ``eco/`` (6d0b1fe)     6d0b1fe
1.3      the release 1.3 base (RTL ebc6386, flow at      signoff/chan_eco.toml at       -127 to +127
         db9b115) edited by the same ECO                 db9b115
1.4      ``rtl/`` and ``flow/`` at the release commit    signoff/chan.toml              -127 to +127
         (README), with the bench patches of ``eco/``
=======  ==============================================  =============================  ============

All releases clip at +127 in the same way. A rounded value of -129 or below
gives -128 in release 1.1, and -128 or below gives -127 from release 1.2 on.
The ECO's patches, scripts and configuration are kept in ``eco/requant/``
and run at the commits above. Sections 13.2 to 13.4 describe that ECO. The
ports, the register map (the ID and TAPS values included) and the
throughput are the same in every release. With continuous input the latency
is the same too, and from release 1.4 on a frame no longer waits for further
samples when the input stops or slows.

Note that this ECO is not the post-route hold stage (``make eco``,
``5_3_eco``). That stage belongs to the main flow.

13.2 Netlist change
-------------------

The change lies in the D cones of the requantizer's output registers,
``rq_data`` (four lanes of 8 bits) and ``requant_sat`` (the unit's
``saturated``). In RTL terms a lane whose next value is 0x80 gets 0x81, and
``saturated`` is also set when ``valid3_q`` is high and any lane's next value
is 0x80. No flip-flop, port or clock changes.

The flops are SDFHx1, which have only the inverting output QN. Synthesis
keeps the RTL's value in each flop and puts the inversion after QN, so each D
pin carries the RTL's next value in true polarity, after the synchronous
reset, which is an AND inside the D cone. Every new term taps these D nets,
so reset keeps priority (a lane in reset reads 0x00). The following table
gives the new cells, with d the D nets of one lane's eight bits.

==============================  ===========  =================================
Term                            Cell         Function
==============================  ===========  =================================
high, low (each lane)           NOR3         d[6:4] and d[3:1] all zero
match_n (each lane)             NAND3        !(d[7] & high & low)
new d[0] (each lane)            AO31         d[0] | (d[7] & high & low)
none (each pair of lanes)       OA22         neither lane reads 0x80
any_clip                        NAND2        some lane reads 0x80
new saturated                   AO21         saturated | (valid & any_clip)
==============================  ===========  =================================

A lane reads 0x80 when match_n and d[0] are both low, and valid is the D net
of ``rq_valid``, which reset also clears. That makes 20 cells.

Stage 4 of the requantizer (sum of partial products, rounding, clamp) ends at
these registers, and ``requant_sat`` is the slowest of them, because its new
term gathers all four lanes. Its setup slack at SS is measured before the
edit, after placement and after routing, and a last stage swaps cells on the
worst path to a faster threshold flavour of the same footprint until the
slack reaches 20 ps. The figures of each run are in its record in runs/.

13.3 ECO flow
-------------

At commits 6d0b1fe and db9b115 the ECO is a script on release 1.1's final
database and writes only to its own folder, ``build/eco/``. The RTL, model
and testbench changes are patches in ``eco/`` (``01_requant_rtl.patch``,
``02_requant_model.patch``, ``03_requant_bench.patch``), which
``eco/make_source.py`` applies to a copy of the sources in ``build/eco/src``. Nothing under ``rtl/``, ``model/`` or
``tb/`` changes. Its scripts are ``eco/requant_*.tcl``, which source release
1.1's flow settings unchanged. The following table gives the make stages in
order.

==============  ================================================================
Stage           Action
==============  ================================================================
eco-src         the patched copy of the sources
eco-synth       synthesis of the patched copy, the reference of the proofs
eco_extract     parasitics of ``build/flow/6_final.odb`` (with fill) for SS, TT
                and FF
eco_edit        the edit on release 1.1's database, written unplaced
                (``eco_edit.odb``)
eco-edit        ``signoff run signoff/chan_eco.toml --only equiv`` on the
                unplaced edit, against the patched copy's synthesized netlist
eco_route       on release 1.1's database again: start incremental global
                routing, the same edit (its netlist must equal the proved
                one), removal of the fill cells in the windows that the new
                cells take, ``global_connect``, legalization with every
                other instance locked, destruction of the wires of every net
                on a new cell, end of incremental routing, detailed routing
                with the DRT-1231 retry of the post-route hold stage, fill of
                the gaps left, extraction
eco_size        threshold swaps on the stage-4 path, with setup and hold at SS,
                TT and FF against the flow's margins (10 ps hold at FF)
eco GDS, views  the stream as in the main flow, and every hand-off view
                (``make eco-views``)
==============  ================================================================

Incremental routing starts before the first edit because it records net
changes only from the moment it is started. A net edited before it would keep
its old wires on the register pins and leave the new nets without guides.
The proof runs on the edited database before any new cell is placed, so that
a polarity error stops the ECO ahead of routing. Since incremental routing
lives only in one session, the routing stage makes the edit again after
starting it, and stops unless the netlist it writes equals the proved one
byte for byte. The abstract, the Liberty models (one corner a session), the
netlist, the SPEF of each corner and the SDC all come from the ECO's
database, so that the views describe one design.

13.4 Sign-off
-------------

The ECO has its own configuration, ``signoff/chan_eco.toml``. It includes
``signoff/chan.limits.toml`` unchanged, so every limit of release 1.1 holds for
release 1.2. Its design and its synthesized netlist (``files.synth``) are
the patched copy's, so ``equiv`` proves the ECO's netlist against the new
RTL. Its database and GDS are the ECO's.

Its [frozen] table names release 1.1's final database as the start and keeps
the ports, pins, pin order, outline, clock tree and placement (no start
instance moved or removed). The placement keep leaves filler and decap cells
out, so the fill removed under the new cells needs no exception. Its goals
bound cells_added, cells_removed, cells_moved, cells_resized and
nets_rerouted. These goals are the ECO's own targets and stay in the
project's configuration, not in the locked limits. The start is the filled
database and fill is not counted, so cells_added counts the new logic alone
and not a refill of the whole die. The following table gives the goals and
run 10's figures.

===============  =====  ======  =================================================
Figure           Bound  Run 10  Reason for the bound
===============  =====  ======  =================================================
cells_added      20     20      the edit's cells, and no buffer or repair cell
cells_removed    0      0       no logic cell of release 1.1 is removed
cells_moved      0      0       every instance but the new ones is locked
cells_resized    20     15      threshold swaps on the stage-4 path only
nets_rerouted    100    71      the 54 nets on new cells and their neighbours
===============  =====  ======  =================================================

13.5 Tests
----------

The following table gives the runs that cover the change.

=================================  ============================================================
Run                                Requirement
=================================  ============================================================
``make eco-model-check``           the model test in the patched copy drives a symmetric
                                   signal clipped on most samples, and the requantizer's
                                   output mean must be zero within the test's tolerance after
                                   the change and clearly negative before it
``test=symmetric``                 samples and gains that give -128, -127 and values below
                                   -128 on every lane, with valid high and low, with a
                                   split-engine saturation in the same cycle, and with a core
                                   reset while every lane is at -128, checked for output codes
                                   and STATUS[1] against the model. It must pass on the
                                   patched RTL and on the ECO's netlist and fail on the frozen
                                   RTL.
equiv before placement             step 6 of section 13.3
``signoff/chan_eco.toml``          every check of the configuration on the ECO's database,
                                   frozen and goals included
``make eco-check-timing-model``    the timing-model check on the ECO's views, with its failing
                                   twin (``make eco-check-timing-model-fail``)
=================================  ============================================================

Mutants and coverage run on the patched copy. The gate simulations, the MBIST
run, the scan shift and the four-state reset run repeat on the ECO's netlist.

14 Release 1.3: hold cells and clock power
==========================================

14.1 Where the cells went
-------------------------

Release 1.3 recovers area and power without touching the RTL, which stays
at ebc6386, and the requantizer change stays the ECO of section 13.
Release 1.2 has 52,741 routed cells. About 4,635 of them are hold cells
(4,374 from the repair after the tree, 43 at global route and 218 in the
post-route hold stage), and its clock network holds 700 BUFx24, 645 BUFx12,
149 clock gates and 704 dummy loads. The following figures come from
``make recovery-report`` on run 10's databases (runs/r11_recovery.rst).

On the tree database (flow constraints, placement parasitics, FF) 2,398
endpoints are below the flow's 10 ps hold margin: 1,999 scan SI pins, 365
macro data inputs and 34 flop D pins. The chains were cut from strips by
location, so that consecutive flops were neighbours but most hung under
different clock gates and leaf buffers. A typical link runs from the QN of
``u_sched.g_parent[21].g_entry[1].lo_q[9]`` into the SI of
``u_sched.g_parent[23].g_entry[1].lo_q[9]``. The capture clock arrives
31.5 ps after the launch clock (derated, before the credit), 13.2 ps of that
come back as reconvergence credit, and with 29.3 ps of clock to QN, 5.9 ps
of hold time and 8 ps of uncertainty the link is at -2.9 ps and needs about
13 ps of delay to reach the margin.

Of the 10,248 core_clk flops, 4,385 sit under the 149 clock gates (8 to 512
a gate, 40 at the median) and 5,863 hang on the tree directly. The builder
uses the root buffer at the root of every gated net and on its tree levels,
so with a BUFx24 root a gate of 8 flops got three BUFx24: the gated
subtrees held 617 BUFx24 and 44 BUFx12. The main tree's leaf clusters took
about 11 flops a BUFx12 (514 leaves). The macros' clock buffers hung beside
the nearest leaf buffer, so a macro captured about 30 ps after the
registers that drive its inputs.

14.2 Changes
------------

Each change was judged on the tree database by the hold endpoints below the
margin and the hold cells added, by endpoint class, before any routing
(runs/r11_recovery.rst gives every trial).

Scan order by clock. The chains stage still stitches by location before the
tree, and the tree stage orders each chain again from the tree's leaf nets
(``flow/stages/scan_order.tcl``). A chain keeps its flops, its first and
last flop beside its scan pins, its lockup latches and its ring section.
The flops between are grouped by the clock gate above them, or for a flop
outside the gates by the net that feeds its leaf buffer, and within a group
by leaf net. Groups run in a serpentine over the chain's strip, leaves and
flops by nearest neighbour, so that only group and leaf boundaries cross
between clock branches. The chain listing is written again. This took the
links between groups from 4,487 to 806.

Clock tree for its load. Both trees use BUFx12 throughout, root included,
and the main tree's leaf clusters take up to 30 flops within 60 um. Smaller
leaf buffers (BUFx8) and larger clusters (40 flops within 80 um) were tried
and gave more power at the flops, through slower clock edges, than they
saved in the tree. Without dummy loads the gated flops arrived up to 84 ps
apart, so the builder keeps them. On the tree database the flops under the
gates arrive at 341.0 ps on average and those outside at 355.3 ps (SS, late),
within the tree's spread of 74.8 ps.

Leaf nets split where the clock edge is slow. With clusters of up to 60
um, run 11's first build had 6 flops whose clock edge read 71.1 ps at TT
after routing, over sign-off's limit of 60 ps, all on leaf nets of some 30
flops over about 57 x 26 um. The tree stage therefore splits each leaf net
whose far flops read above 50 ps at the slow corner with placement
parasitics (release 1.2's tree read at most 49.5 ps there): the half of the
flops farther from the leaf buffer, along the longer side, gets a buffer of
the same type fed from the same net, so both halves keep the leaf's depth.
On the tree database this split 7 leaves and left the slowest edge at
49.7 ps.

Macro clock point (RR-2). Each macro's clock buffer is fed one level above
the nearest leaf buffer. The macros then capture at 326.9 ps on average,
before the registers that drive them, and the macro data inputs below the
margin fell from 365 to none. The state macros' setup at SS before repair
moved from +249.9 to +219.1 ps on their inputs and from +543.9 to
+601.1 ps from their read data.

Hold repair at its margin. The margins, uncertainty, derates and
constraints are unchanged: 10 ps after the tree and +10 ps routed at FF.
Every hold stage takes the kit's HB4xp67, which gives the most delay per
area of the kit's buffers and delay cells (about 370 ps/um2 at FF, against
250 for HB1xp67 and 230 for BUFx2).

Notch guard band. One leaf net of the first build took flops on both
sides of the notch's corner and ran down the margin beside the notch, and
detailed routing left one M2 spacing violation to the notch's obstruction.
M1 to M3 therefore stay 0.216 um clear of the notch inside the margin, where
no cell stands; M4 and up stay open, because the smp\_ pins stand on the
notch's side on M4.

14.3 Freeze and the ECO
-----------------------

The release 1.3 base (RTL ebc6386 with the flow at the release 1.3 commit)
is the new frozen design. ``signoff/chan.toml`` signs it off, and the
[frozen] table of ``signoff/chan_eco.toml`` names its final database as the
ECO's start. The ECO's scripts run on it, since they find every object by
query, with the same goals (section 13.4). On run 11's first build the
ECO's stage-4 path went from +158.8 ps before the edit to +5.8 ps after
routing and +25.3 ps after all 20 swaps that the goals allow, short of the
job's +26.0 ps; its 20 new cells are therefore SLVT instead of LVT (the
swaps had taken some of them to SLVT anyway in release 1.2).

14.4 Targets
------------

The job's own targets are goals in both configurations (the locked limits
do not change): cell_area_um2 at most 8,000 um\ :sup:`2`; clock, sequential
and combinational power at TT on the workload run at most 25.0 mW
(logic_clock_power_mw); setup slack at SS at least +26.0 ps in every mode;
hold slack at FF at least +10 ps in every mode. The hold cells of all stages
together, at most 2,000, are counted by ``make recovery-report``, which
``make signoff`` runs on the base database; the report is a measurement and
not a check. The SLVT share stays within its limit (RR-4).

14.5 Status
-----------

Run 11, one ``make signoff`` from an empty build folder at 53f907b, met
every target but hold at FF (runs/r11_recovery.rst): sign-off read +5.2 ps
on a path from scan_in[2], where the flow's own timing of the same database
read +10.5 ps at worst. Sign-off reads the routed parasitics before the
constraints, the flow's post-route stage read them after, so the two took
different reference registers for the ports' input delays
(``at_mean_arrival``). The post-route stage and the flow's timing reports
now read the parasitics first.

Run 12, one ``make signoff`` from an empty build folder at db9b115 with
that order, printed SIGNOFF PASS for the release 1.3 base (29 passed) and
the ECO (30 passed) in func, mbist and shift, and ``signoff run --release``
on the ECO's database printed SIGNOFF PASS, 30 passed
(runs/r12_release13.rst). On the ECO's database: 918 hold cells, 7,586.5
um\ :sup:`2` of cells, 23.85 mW of clock, sequential and combinational
power, setup +29.8 ps at SS, hold +10.3 ps at FF in every mode. Release 1.3
is declared at db9b115.

15 Release 1.4: the split tree drains
=====================================

15.1 Changes
------------

Release 1.4 is laid out anew from ``rtl/``, which holds the level pointers
of the split schedule (section 3.4) and the symmetric requantizer of
section 4. The flow is release 1.3's. The bench's later tests stay patches,
because the bench files are locked: ``eco/03_requant_bench.patch`` and
``eco/04_drain_bench.patch`` make the copy ``build/eco/src`` (``make
eco-src``), whose RTL is ``rtl/`` unchanged, and ``signoff/chan.toml`` reads
that copy as its design. ``make signoff`` builds the flow to GDS, signs the
final database off with ``signoff/chan.toml`` in every mode and runs the
own checks.

15.2 Tests
----------

The following table gives the runs that cover the change.

=================================  ============================================================
Run                                Requirement
=================================  ============================================================
``test=stop``                      the input stops exactly after a frame's last sample, and
                                   every bin of that frame must leave, correct, at most 4,352
                                   cycles after that sample, with no bin after it
``test=rate``                      after a frame at full rate the input goes on at half rate,
                                   in irregular bursts and at quarter rate, with the same bound
                                   for every frame
``make eco-bench-unmended-fail``   stop and rate must fail on the schedule without level
                                   pointers (``eco/unmended/chan_split_sched.patch``), in CI
``make eco-bench-frozen-fail``     ``test=symmetric`` must fail on release 1.1's requantizer
                                   (release 1.2's RTL patch taken back), in CI
``level_pointers_drain_every_``    the pointer model of section 12.4 on its six cases, and the
``frame`` (``model/test_model``)   tick-only schedule must leave frame 0 unfilled
=================================  ============================================================

The tests stop and rate share one bench run with drain and gaps
(``+test=drain,stop,gaps,rate``), because sign-off allows at most 12 runs.
Coverage and mutants run on the patched copy in CI and in ``make signoff``.

15.3 Status
-----------

Release 1.4 is built by run 16, ``make signoff`` from an empty folder at
f25b19d, and ``signoff run signoff/chan.toml --release`` on its database
passed in func, mbist and shift (runs/r13_release14.rst). Every own check
passed but the starting utilization, 54.4% on the frozen outline against
54%, which stays open in signoff/pending.
