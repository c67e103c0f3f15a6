==============================
Floorplan of release 2.0
==============================

Release 2.0 is synthesized from release 1.1's RTL with two column units (run
dual_synthesis): 74,101 cells, 20,739 registers and 15,541.5 um2 of area with the
macros. The floorplan stage, run once with no frozen size, sized the core at 46%::

  floorplan: cells 10955.0 um2, macros 4681.6 um2, core 218.160 x 155.790 um, utilization 46.0%

That core, 1.400:1, is frozen in flow/dual_settings.tcl. The die adds 1.08 um on each
side, 220.320 x 157.950 um or 34,800 um2, 2.0% under the limit of 35,500 um2.

Every trial below ran the same netlist, the same settings but for its own file in
runs/dual_floorplan/, and release 1.0's stages through global routing, at 8 threads.
The placement figures are at stage 9 (SS, ideal clocks), the others after global
routing with propagated clocks. The congestion figures come from ``make congestion``
over the network region (the box of both column units, the crossbar and the banks'
merge and write-back registers) and over the whole core. A group's place is the mean
location of its registers.

- dual_band: the band of run signoff_2, the channel pair at mid-west and the four bank
  pairs across mid-height with 20 um gaps, placed freely.
- dual_band_23: the same with 23 um gaps, the widest that the core holds.
- dual_band_keepout: the band with the rows below the channel pair kept free in global
  placement (a soft blockage), the chosen floorplan.
- dual_block: release 1.0's 2 x 2 bank block against the channel pair, with its 34 um
  bank gaps and 28 um network gap.
- dual_block_keepout: the block with the rows above and below the channel pair kept
  free.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         band        band_23     band_keep.  block       block_keep.
=============================  ==========  ==========  ==========  ==========  ==========
placement WNS / TNS (ps)       +61.3 / 0   +45.5 / 0   +38.8 / 0   +45.6 / 0   +47.1 / 0
global route WNS / TNS (ps)    +36.1 / 0   +37.4 / 0   +27.1 / 0   +20.4 / 0   +16.2 / 0
hold WNS (ps)                  +8.4        +7.7        +9.1        +10.1       +8.5
utilization                    53%         53%         53%         53%         53%
wire length (um)               572,551     570,188     567,696     576,991     582,098
overflow                       0           0           0           0           0
region above 90%               1.08%       1.07%       0.71%       0.93%       0.67%
whole core above 90%           0.76%       0.75%       0.75%       0.72%       0.73%
region (um)                    36-210 x    35-211 x    58-209 x    26-145 x    58-158 x
                               5-97        5-93        7-104       6-152       3-150
unit 0 at (um)                 (153, 25)   (152, 25)   (164, 26)   (67, 131)   (87, 119)
unit 1 at (um)                 (76, 24)    (76, 23)    (95, 29)    (70, 24)    (112, 22)
crossbar at (um)               (125, 47)   (125, 48)   (131, 47)   (96, 77)    (106, 74)
store halves at (um)           (192, 120)  (189, 123)  (193, 118)  (186, 126)  (188, 127)
                               (52, 134)   (52, 134)   (52, 136)   (179, 27)   (189, 32)
=============================  ==========  ==========  ==========  ==========  ==========

In the band the placer puts both units below it, the decision store above it and the
crossbar under the middle of the band, not a unit on each side as in run signoff_2. Unit
1 then reaches west under the channel pair, and the region's box takes in the east
channel macro. Of the region's 2,740 tiles above 90% in dual_band, 1,004 lie over that
macro, on M5 and M7 over its supply stacks, and 1,369 in the band's rows, over and
between the bank macros. Wider bank gaps moved neither figure. Keeping the rows below
the channel pair free holds unit 1 east of the channel pair, so the region starts at x =
58 um, and its figure falls to 0.71%. Wire length is the least of the five, and the
global-route WNS stays at +27 ps.

The block keeps a unit on each side but stretches the region over the core's height.
Its wires are 2% longer and its global-route WNS 11 ps lower. With the keep-outs it
reads 0.67%, close to the band's, and +16 ps. The band with the keep-out was chosen for
its timing and wire length.

One attempt to hold unit 0 above the band and unit 1 below it failed. Each unit's
registers were put in a placement region, and global placement took the regions as
fences that exclude every other cell::

  [ERROR GPL-0301] Utilization 189.205 % exceeds 100% in region top-level.

The units' logic carries no unit name after synthesis, so a fence can hold only their
registers. The plan's arrangement, a unit on each side, was therefore not tried further.

The keep-out is 53.6 x 33.6 um, 5% of the core, and the placed design still sits at 53%
of the core. Repair buffers may land there in detailed placement. The region figure of
the finished layout is in run dual_signoff_1.
