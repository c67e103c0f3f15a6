========================================
Release 2.0 DRC draws: dual_drc_all
========================================

Sign-off's DRC deck checks a drawn sample of 74 of the 368 windows on release 2.0's die,
which it tiles into 23 x 16 windows of 9.579 x 9.872 um. The default draw of run
dual_signoff_1 and seeds 2, 3 and 4 (run dual_drc_draws) checked 194 windows, and their
folders still hold their 74 window GDS files each. Seeds 5 to 14 were drawn on the same
layout (final DEF f054fcbd..., final GDS 2af5b33d...), each with its own folder::

  signoff run signoff/ldpc_decoder_dual.toml -D layout=build/dual/layout --only drc --seed N --out build/signoff_dual_drc_seedN

Seed 5 was run alone on four cores to measure a draw. It took 742 s and 2,608 CPU seconds
(3.5 cores on average) and peaked at 3.6 GB, with one KLayout job for each core that
sign-off was allowed. Seeds 6 to 14 then ran three at a time on the same four cores, at
up to 10.7 GB together, on a machine shared with a layout flow. Each of them took 28 to 35
minutes, so a draw finished about every 12 minutes.

Every draw passed, with no violation beyond the rules that stock blocks break too (71,205
to 75,445 such markers a draw, in 19 to 21 rules). The drc lines of seeds 5 to 14, in
order::

  PASS  drc          3 of 3 items passed, 742 s
  PASS  drc          3 of 3 items passed, 2039 s
  PASS  drc          3 of 3 items passed, 2076 s
  PASS  drc          3 of 3 items passed, 2091 s
  PASS  drc          3 of 3 items passed, 2018 s
  PASS  drc          3 of 3 items passed, 2076 s
  PASS  drc          3 of 3 items passed, 1982 s
  PASS  drc          3 of 3 items passed, 1668 s
  PASS  drc          3 of 3 items passed, 1803 s
  PASS  drc          3 of 3 items passed, 1780 s

Coverage
========

``scripts/drc_windows.py --layout build/dual/layout/final.gds --region 58.1 6.6 209.3
103.8`` placed the window GDS of all 14 draws on the die::

  368 windows on a die of 220.320 x 157.950 um
  region: 176 windows
  build/signoff_dual_1: 74 windows drawn, 44 region
  build/signoff_dual_drc_seed2: 74 windows drawn, 46 region
  build/signoff_dual_drc_seed3: 74 windows drawn, 47 region
  build/signoff_dual_drc_seed4: 74 windows drawn, 45 region
  build/signoff_dual_drc_seed5: 74 windows drawn, 39 region
  build/signoff_dual_drc_seed6: 74 windows drawn, 52 region
  build/signoff_dual_drc_seed7: 74 windows drawn, 41 region
  build/signoff_dual_drc_seed8: 74 windows drawn, 41 region
  build/signoff_dual_drc_seed9: 74 windows drawn, 45 region
  build/signoff_dual_drc_seed10: 74 windows drawn, 46 region
  build/signoff_dual_drc_seed11: 74 windows drawn, 39 region
  build/signoff_dual_drc_seed12: 74 windows drawn, 55 region
  build/signoff_dual_drc_seed13: 74 windows drawn, 48 region
  build/signoff_dual_drc_seed14: 74 windows drawn, 44 region
  together: 296 of 368 windows, 160 of 176 region

The union grew as follows, taking the draws in seed order:

=============  ===========  ==============  ===============
after draw     new windows  windows drawn   region windows
=============  ===========  ==============  ===============
seed 4         35           194 (53%)       110
seed 5         21           215             118
seed 6         16           231             129
seed 7         19           250             137
seed 8         7            257             142
seed 9         12           269             148
seed 10        8            277             152
seed 11        6            283             154
seed 12        5            288             158
seed 13        2            290             158
seed 14        6            296 (80%)       160
=============  ===========  ==============  ===============

Windows not drawn
=================

72 windows were not drawn by any of the 14 draws, 16 of them in the network region. They
were listed by the same script with ``--list`` and the die's box (0 0 220.32 157.95) as
the region. As (column, row) from the lower left::

  0,1 0,2 0,3 0,5 0,6 0,7 0,8 0,9 0,10 0,11 0,12 1,0 1,2 1,3 1,4 1,5 1,6 1,7 1,11 2,0 2,1
  2,2 3,0 3,1 3,2 3,4 4,0 4,1 4,2 4,3 4,4 4,5 4,6 4,7 4,8 4,9 4,10 4,11 5,0 5,2 5,3 5,4
  5,5 5,6 5,7 5,8 5,9 5,11 6,9 7,6 7,8 10,8 10,12 10,15 12,0 13,0 13,1 13,8 14,8 14,9
  14,14 17,7 17,8 18,8 21,0 21,7 21,8 22,0 22,1 22,3 22,7 22,11

Those in the network region::

  6,9 7,6 7,8 10,8 12,0 13,0 13,1 13,8 14,8 14,9 17,7 17,8 18,8 21,0 21,7 21,8

Most of them lie over macros, which the deck takes as black boxes. Those in columns 0 to
5 lie over the channel pair (x 1.3 to 54.7 um, y 36.7 to 120.7 um) or below it. Twelve
of the region's windows lie in rows 6 to 9 over the bank band (y 64.8 to 92.8 um), and
the other four on the south edge. The draw picks such windows seldom. A uniform draw of
74 windows would have left about 16 windows out after 14 draws, and here the last four
seeds added only 2 to 6 windows each.

Not run
=======

Seeds 15 to 40 were not run, so the series stopped at 14 of the 40 draws allowed without
covering the die. At about 12 minutes a draw on four cores the other 26 would need about
five more hours, and at the rate at which the macro windows came in, 40 draws would not
be sure to reach all of them. The 72 windows above have not been checked by DRC on this
layout.

Later
=====

Seeds 15 to 40 were drawn on the same layout in run drc_draws_40, which brought release
2.0 to 40 draws and 324 of 368 windows.
