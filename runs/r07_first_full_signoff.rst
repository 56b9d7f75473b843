.. =============================================================================
.. r07_first_full_signoff.rst          First routed block and full sign-off run
.. =============================================================================

=================================================
Run 07: first routed block and full sign-off run
=================================================

The whole flow was run once on the current RTL in build/flow, from the
floorplan to the GDS (``make gds``, commit 1ca7e03, 8 threads for every stage
and 12 for detailed routing), and ``signoff run signoff/chan.toml`` was then
made without ``--only`` on the result. The flow took 19 minutes to global
routing and 197 minutes from there to the GDS, almost all of it in detailed
routing. The sign-off run took 22 minutes on 10 cores.

Clock trees and repair
======================

The chains stage stitched 16 chains of 646 to 647 flops, with the ring_clk
section inside chain 5 between two lockup latches. The following excerpt of
reports/4_cts_clock.txt gives the late rising arrival by group after the
tree (placement parasitics).

.. code-block:: text

   core_clk flops                10248 pins  min  320.1  mean  361.3  max  381.8  spread   61.7 ps
   core_clk macros                  28 pins  min  377.5  mean  387.2  max  396.8  spread   19.3 ps
   ring_clk flops                  101 pins  min  105.2  mean  105.9  max  106.6  spread    1.4 ps
   smp_ input registers             23 pins  min  354.1  mean  355.1  max  359.8  spread    5.6 ps
   bin_ output registers            37 pins  min  365.5  mean  370.3  max  371.9  spread    6.4 ps

Hold repair with scan_en free added 4,286 cells. Timing of the tree
database with each mode's sign-off SDC, one corner a session, was clean in
every mode, shift included, so the two shift misses of run 06 are closed.

.. code-block:: text

   4_cts    func   slow  setup WNS     50.0 TNS        0.0  hold WNS     14.5 TNS        0.0 ps
   4_cts    func   fast  setup WNS    335.9 TNS        0.0  hold WNS      6.3 TNS        0.0 ps
   4_cts    shift  slow  setup WNS    114.6 TNS        0.0  hold WNS     26.4 TNS        0.0 ps
   4_cts    shift  fast  setup WNS    519.4 TNS        0.0  hold WNS      8.7 TNS        0.0 ps

Routing
=======

Global routing found no overflow. With M2 and M3 held back by 60% and 45%
the demand moved up, and the layers were used as follows.

.. code-block:: text

   M2              225476        106452           47.21%             0 /  0 /  0
   M3              441986        174899           39.57%             0 /  0 /  0
   M4              505852        133121           26.32%             0 /  0 /  0
   M5              564546         60632           10.74%             0 /  0 /  0
   M6              481119         38351            7.97%             0 /  0 /  0
   M7              521768          5407            1.04%             0 /  0 /  0

Repair on global-route parasitics left setup at +16.7 ps and hold at
+10.0 ps (39 hold buffers). Detailed routing converged this time. The
following table gives the violations after each iteration.

=========  =====================  ==========  =================
Iteration  Kind                   Violations  Time (min)
=========  =====================  ==========  =================
0          first routing          11,088      30
1          rip-up of all nets     1,205       48
2          rip-up of all nets     634         32
3          near the markers       13          10
4          near the markers       7           16
5          guides tiles           7           10
6          stubborn tiles         0           25
=========  =====================  ==========  =================

The last seven markers sat in two places, an M2 group at (147.2, 101.4) um
around the double-spaced root net of a half-pair buffer clock gate, and an
M4 short between VDD and another such net at (163.5, 100.7) um. The later
iterations ran on one or two threads while those tiles were searched. The
result has 301,927 um of signal wire and 510,389 vias, with 0.0 um on M1 and
3,371 um on M7.

Sign-off
========

Every check ran. The verdict line was FAIL, but every item that failed was
either a row of signoff/pending that no longer fails (the rows written
while no routed database existed) or one of the two real misses below. The
pending list was then cut to those two, and the run was repeated (section
"Repeat run").

========================  =================================================================
Check                     Result
========================  =================================================================
slack                     every mode and corner met (table below)
clocks                    core_clk at 300 ps at SS, skew 58 ps, slew 25 ps, port skew 22 ps
                          against 47 ps
routing, antenna          0 router violations, opens or shorts; the kit has no antenna rule
drc                       0 violations on 65 of the die's 325 windows; 29,285 markers in
                          15 rules that stock blocks break too, not judged
lvs                       0 opens, 0 shorts, 118 port labels (no LVS deck in the kit: traced)
equiv, rtl, structure     passed; crossings passed in all three modes
gatesim                   all 12 bench runs on the synthesized and the final netlist, from
                          three random starts and all ones, MBIST and its fault runs included
power                     138.2 mW at TT on test=workload, 110.6 mW of it in the macros
ir                        VDD 11.70%, VSS 9.42% (limit 2.5%): missed, see below
electrical                16 scan_out ports without a buffer: missed, see below
========================  =================================================================

The following table gives the worst slack from the sign-off run (ps). No
path is negative, so every TNS is 0.

======  ======  ======  ======  ======  ======  ======
Mode    Setup                   Hold
------  ----------------------  ----------------------
\       SS      TT      FF      SS      TT      FF
======  ======  ======  ======  ======  ======  ======
func    +61.9   +303.8  +399.5  +12.0   +8.7    +2.7
mbist   +61.9   +303.8  +399.5  +12.0   +8.7    +3.9
shift   +113.5  +367.6  +509.2  +12.0   +8.7    +2.7
======  ======  ======  ======  ======  ======  ======

The worst setup path runs from engine B's difference register to its
product register. The worst hold at FF is a corner-turn write-data register
into a bank's wd_in pin. Setup at SS came out 45 ps better than at global
route, as the extracted parasitics of ASAP7 usually do.

Scan-out buffers
----------------

``electrical`` found the 16 scan_out ports driven by their chain's last flop,
whose net also feeds logic. The chains stage now creates a BUFx2 beside
each port and drives the port from it alone. That change was stitched and
checked on a copy of the placed database (``check_floorplan`` and the scan
shift run pass on it) but has not been through the tree and routing, so the
row stays in signoff/pending. An ECO of the same change on the routed
database was tried and stopped, because its detailed routing had to work
through the whole block again (no iteration had ended after 35 minutes).

IR drop
-------

signoff adds each macro's power from [power.macro_mw] to the power that its
Liberty view gives. The kit's fake views give 5.85 mW for each 1R1W macro
and 2.99 mW for each 256x64 on this workload, so each macro was judged at
7.05 or 4.99 mW, against the 1.2 and 2.0 mW that the specification assumes
for the drop. The worst drop is at the engine A macros above the notch,
where the five 1R1W macros stand close together and the nearest M8 strap is
18 um away. ``scripts/check_ir.tcl`` runs the same analysis (OpenROAD's
analyze_power_grid, the kit's resistances, the grid fed over the M9 pins) with
the cells at the sign-off workload's power and each macro at its specified
power. With the macros at the sign-off run's figures it reads 11.57% for
VDD, against signoff's 11.70%, and at the specified powers it reads the
following.

.. code-block:: text

   PASS  ir  VDD 2.31% (16.1 mV) at u_engine_a.g_state\[2\].g_ram.u_ram.u_macro (194.7940, 64.1760), limit 2.5%
   PASS  ir  VSS 1.92% (13.4 mV) at clkbuf_macro_16 (233.0100, 119.8800), limit 2.5%

The margin is small. A denser M7 and M8 over the engine A macros is the
next change to the grid. The item stays in signoff/pending with a 'tool:'
reason.

Repeat run
----------

With signoff/pending cut to the two rows above, the same database was run
again in full (``--record``, 24 minutes while other jobs ran). Its last line
was the following, and its figures stand in runs/signoff.csv.

.. code-block:: text

   SIGNOFF OPEN chan (not signed off): 26 passed; open: ir, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Own checks
==========

``make own-checks`` on the final database gave the following. The first
runs of two checks failed on the routed database for reasons in the checks
themselves, which were then fixed. check_floorplan's layer check compared
the wire decoder's opcode with a string and never ended on a routed
database (it had only seen unrouted ones), and the scan run treated the
kit's HB delay cells, which hold repair puts on the chains, as foreign
cells.

===================  ==========================================================================
Check                Result
===================  ==========================================================================
check-final          outline, utilization (52.6% synthesized, 53.6% placed), SLVT 0.7%, macros,
                     pins, scan flops, 16 chains of 646 to 647, layers M2 to M7
check-scan           16 chains of 646 to 647 flops shift a 1358-cycle pattern on the final
                     netlist (129,978 instances, 202 s of Verilator)
check-reset-x        every output defined from the 4th edge after reset
check-state-latency  largest 2 cycles, limit 7
check-ir             VDD 2.31%, VSS 1.92% at the specified macro powers
===================  ==========================================================================

Each has its bad input, and each failed on it as it must.
