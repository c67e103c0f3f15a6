==========================================
First routed layouts and sign-off timing
==========================================

The flow ran from synthesis to a merged GDS in under two minutes on 8 threads.
Detailed routing ended clean after eight iterations, and global routing left
no overflow, with 0.26% of the core's tiles on M2 to M7 above 90% of capacity
(tiles under macros and bus stripes left out).

The first sign-off run of timing and layout on that database failed two
checks::

  fail hold/shift/SS: -0.027694 ns (at least 0), scan_in[5] to g_unit[0].u_column.u4_deviation1[60]$_DFF_P_/SI; 38 of 42252 endpoints miss
  fail slew/func/TT: 92.2 ps (at most 60), u_loader.fill_sel$_DFF_P_/CLK; 314 of 20674 pins over

The hold misses were the chain heads. In layout the scan inputs carried the
false path of mode func, so no hold buffer was placed behind them, while mode
shift times them against the mean clock arrival. The flow now lifts those
exceptions, and mode func gives the scan ports the mean arrival too, so the
layout repairs the same paths that sign-off times in shift.

The slow clock edges sat on the leaves that the SRAM clock pins had joined.
Each pin of the fakeram and fakeregfile views loads 25 fF, about thirty flop
clock pins, so a shared leaf slowed its flops' edges. Each SRAM now has a
BUFx8 of its own beside its pins, fed from the net above the nearest ungated
leaf, which keeps it on the register tree at the leaves' latency.

The same rerun found that the scan swap had left the supplies of all 20,670
new scan flops open until the fill stage connected them. The swap now
connects them, and the flow stops on an open supply pin or an untimed
endpoint.

=======================================  =============  ==============
Figure (sign-off, extracted)             First route    Second route
=======================================  =============  ==============
setup slack, func SS                     +43.0 ps       +46.2 ps
hold slack, worst mode and corner        -27.7 ps       +6.1 ps
clock pin slew, TT                       92.2 ps        30.5 ps
clock skew                                              17.9 ps
placed cells                                            81,757
cell area                                13,230 um2     13,151 um2
utilization (cells, taps, macros)                       53.1%
wire length                              410 mm         407 mm
router violations                        0              0
=======================================  =============  ==============

The die is 219.83 x 157.68 um. Power and static IR drop could not run, since
the testbench that gives the activity is not yet named in the design
description, and DRC and LVS were not part of these runs. The SRAM paths rest
on typical-only views and are estimates.
