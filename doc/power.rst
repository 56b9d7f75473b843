.. =============================================================================
.. power.rst          SRAM power estimates
.. =============================================================================

=========================================
Livingstonite-CHAN SRAM power estimates
=========================================

1 Macros
========

The block holds 18 SRAM macros of three types, the kit's fakeram and
fakeregfile views. Every figure in this document is an estimate, and none is
a silicon figure. Two figures are given for each macro. The specification's
figure is the power assumed for the static IR drop, which is judged at it.
The kit's figure is what the macro's Liberty view gives on the sign-off
workload (``test=workload``, func mode, TT corner) of run 07. The following
table gives them by type.

==================  =====  ===================  ==================  ==================
Macro               Count  Specification (mW)   Kit view, run 07    Kit view, run 07
                           each                 (mW each)           (mW, all)
==================  =====  ===================  ==================  ==================
fakeram_256x64      8      2.0                  2.991 to 2.993      23.94
fakeregfile_32x46   6      1.2                  5.852 to 5.871      35.17
fakeregfile_64x64   4      1.2                  5.848 to 5.868      23.44
All macros          18     28.0 in all                              82.56
==================  =====  ===================  ==================  ==================

The following table gives each instance. The index is the macro's BIST
index.

=====  ==========================================  ==================  =====================  ==================
Index  Instance                                    Macro               Specification (mW)     Kit view, run 07
                                                                                              (mW)
=====  ==========================================  ==================  =====================  ==================
0      u_engine_a.g_state[0].g_ram.u_ram.u_macro   fakeregfile_32x46   1.2                    5.869
1      u_engine_a.g_state[1].g_ram.u_ram.u_macro   fakeregfile_32x46   1.2                    5.864
2      u_engine_a.g_state[2].g_ram.u_ram.u_macro   fakeregfile_32x46   1.2                    5.865
3      u_engine_a.g_state[3].g_ram.u_ram.u_macro   fakeregfile_32x46   1.2                    5.871
4      u_engine_a.g_state[4].g_ram.u_ram.u_macro   fakeregfile_32x46   1.2                    5.853
5      u_engine_b.g_state[0].g_ram.u_ram.u_macro   fakeregfile_64x64   1.2                    5.865
6      u_engine_b.g_state[1].g_ram.u_ram.u_macro   fakeregfile_64x64   1.2                    5.868
7      u_engine_b.g_state[2].g_ram.u_ram.u_macro   fakeregfile_64x64   1.2                    5.863
8      u_engine_b.g_state[3].g_ram.u_ram.u_macro   fakeregfile_64x64   1.2                    5.848
9      u_corner.g_bank[0].u_ram.u_macro            fakeram_256x64      2.0                    2.993
10     u_corner.g_bank[1].u_ram.u_macro            fakeram_256x64      2.0                    2.993
11     u_corner.g_bank[2].u_ram.u_macro            fakeram_256x64      2.0                    2.993
12     u_corner.g_bank[3].u_ram.u_macro            fakeram_256x64      2.0                    2.993
13     u_corner.g_bank[4].u_ram.u_macro            fakeram_256x64      2.0                    2.991
14     u_corner.g_bank[5].u_ram.u_macro            fakeram_256x64      2.0                    2.991
15     u_corner.g_bank[6].u_ram.u_macro            fakeram_256x64      2.0                    2.992
16     u_corner.g_bank[7].u_ram.u_macro            fakeram_256x64      2.0                    2.992
17     u_fft.u_delay_ram.u_macro                   fakeregfile_32x46   1.2                    5.852
=====  ==========================================  ==================  =====================  ==================

2 Why neither figure is a silicon figure
========================================

The specification's figures are assumptions, set so that the power grid can
be judged before real macros exist. They come from no memory compiler and no
measurement.

The kit's macros are fake views. Each has a Liberty view at one typical
corner only (TT, 0.7 V, 25 C) and an empty layout, so the GDS holds empty
cells in their place. Every view gives an energy of 1.345 pJ for each edge of
each clock pin and a leakage of 128.9 uW, whatever its size. The figure is
therefore set by the clock rate and the number of clock pins, and not by the
macro's size or accesses. At the 941 ps core clock a 256x64 bank, with one
clock pin, draws 2.86 mW of internal power, and a register file, with
separate read and write clocks, twice that. Switching at the data pins adds
0.002 to 0.025 mW a macro on the workload. The kit thus gives a 32x46
register file twice the power of a 256x64 bank.

3 Block total
=============

The following table gives the block's power in run 07, as the sign-off power
check gave it (``test=workload``, func mode, TT corner, extracted
parasitics, every pin annotated).

=========================================  ===========
Part                                       Power (mW)
=========================================  ===========
macros, kit views                          82.56
macros, specification's figures added      28.00
macros as reported                         110.56
clock network                              8.68
sequential cells                           11.49
combinational cells                        7.46
logic and clock                            27.64
total                                      138.19
=========================================  ===========

The sign-off check adds each macro's specification figure to its Liberty
power, so its macro figure holds both estimates and its total is above
either alone. With the macros at the specification's figures alone the
block draws 55.6 mW, the power at which the project's own IR drop check is
run. With the kit's figures alone it draws 110.2 mW. The activity comes from
a simulation without cell delays, so glitch power is not included.
