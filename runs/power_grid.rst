==================================
Static IR drop at the bank macros
==================================

The first full sign-off (run signoff_1) failed the static IR
drop on both rails::

  FAIL  ir           0 of 2 items passed, 936 s
          fail drop/VDD: 5.2666 % (at most 3), 36.9 mV at g_bank[0].u_bank.g_copy[0].u_sram.u_macro (59.044, 78.72)
          fail drop/VSS: 5.145 % (at most 3), 36 mV at g_bank[2].u_bank.g_copy[1].u_sram.u_macro (161.86, 78.72)
          note: static, with ideal supplies: VDD over its 35 pin shapes on M9; VSS over its 35 pin shapes on M9

Cause
=====

The analysis holds every M9 strap at the supply along its whole length, so all
of the drop lies below M9. The standard cells saw at most 4.5 mV. The eight bank
macros saw 17 to 37 mV and the two channel macros under 1 mV.

The analysis counts 7.34 mW for each bank macro (5.84 mW of internal power
from the macro's Liberty view plus the specification's 1.5 mW) and 5.99 mW for
each channel macro, 70.7 mW of the 105 mW in all. A bank macro therefore draws
10.5 mA, and its current enters each of its 18 M4 VDD pins (0.096 um high) at
the middle of the pin. The VDD straps stood 6.144 um apart, so a macro 8.36 um
wide met one or two of them. At the worst macro one strap crossed the pins
3.34 um from their middle, and each pin carried 0.58 mA along that length
(about 17 ohm, 10 mV) into a stack with one cut a layer from M4 to M9 (46 ohm,
27 mV). The branch currents that the analysis writes show this path.

Fix
===

Two changes to the grid, both in ``flow/grid.tcl`` and ``flow/settings.tcl``:

1. Every free M7 window now holds a VDD and a VSS strap, each 0.5 um wide with
   a gap of 1 um between them, so each net has a strap every 3.072 um. Every
   pin of a bank macro meets at least two straps of its net, and no pin middle
   is more than about 1.5 um from one. The gap keeps the M9 spacing of long
   straps, and each stack lies inside its window.
2. The stacks onto the macro pins take a cut every 0.114 um across the strap (4
   or 5 cuts a layer) instead of one. The kit's generated M5 to M6 via allows
   only one cut, so that layer uses arrays of the fixed via.

The rails keep their single-cut stacks, now twice as many. M8 still carries no
straps.

A trial that kept the 1.6 um straps and gave the macro stacks 5 columns left
g_bank[0].u_bank.g_copy[0].u_sram.u_macro without a VDD connection
(PSM-0069 at the grid stage), so it was dropped.

Results
=======

The layout was rebuilt from the grid stage and signed off with the groups
power, ir, grid, routing, drc, lvs, crossings, slack, clocks and electrical::

  PASS  ir           2 of 2 items passed, 686 s
          note: static, with ideal supplies: VDD over its 70 pin shapes on M9; VSS over its 71 pin shapes on M9
  drop/VDD: 1.219 % (at most 3), 8.53 mV at g_bank[1].u_bank.g_copy[0].u_sram.u_macro (96.196, 78.72)
  drop/VSS: 0.74314 % (at most 3), 5.2 mV at g_bank[1].u_bank.g_copy[1].u_sram.u_macro (124.708, 78.72)

=============================  ====================  ====================
Figure                         Before (signoff_1)    After (route_4)
=============================  ====================  ====================
IR drop VDD, worst             36.9 mV (5.27%)       8.53 mV (1.22%)
IR drop VSS, worst             36.0 mV (5.15%)       5.20 mV (0.74%)
IR drop, standard cells        4.5 mV                3.2 mV
Setup slack, SS                27.6 ps               42.0 ps
Hold slack, FF                 5.4 ps                6.3 ps
Tiles above 90%, M2 to M7      0.26%                 0.72%
Overflow                       0                     0
DRC rules beyond stock         0                     0
LVS                            pass                  pass
=============================  ====================  ====================

The congestion figure before was taken on the old grid rebuilt from the same
netlist. It rose because the rail stacks now stand in every window, mostly on
M7 (0.00% to 2.64% of its tiles) and M5 (0.00% to 0.56%). The timing change
also contains the new scan stitch, which went in with this rebuild. The M7
check still finds 0 of the 1,136 reserved tracks carrying a shape and 61.25% of
the tracks free.

The via arrays add two rules to those that stock blocks also break (M8.W.3 and
V6.M7.AUX.2), and the stock markers rose from 37,427 in 16 rules to 59,192 in
18. The DRC deck ran on 71 of the die's 352 windows. It was also run on four
windows around bank and channel macros, and there it found no rule beyond the
stock ones outside the macros' own pin abstracts.

Not checked in this run: the testbench, equivalence and the other groups of the
full sign-off, which the next full run covers. The macro powers are estimates,
because the SRAM views are not characterized.
