=====================================
Release 2.1 DRC draws: fast_drc_draws
=====================================

Sign-off's DRC deck checks a drawn sample of 74 of the 368 windows on release 2.1's die,
which is release 2.0's die (220.320 x 157.950 um) tiled into 23 x 16 windows of 9.579 x
9.872 um. Beside the default draw of the full sign-off run on the final layout
(run fast_signoff_1, in build/signoff/ldpc_decoder_fast), the drc check ran with
seeds 2 to 11 on the same layout (final DEF f16d28f9..., final GDS 3f54aef9...), each
with its own folder. The draws ran one at a time on cores 12 to 14, beside a sign-off
run and CI on the other cores::

  taskset -c 12-14 signoff run signoff/ldpc_decoder_fast.toml -D layout=build/fast/layout --only drc --seed N --out build/signoff_fast_drc_seedN

The content sum of build/fast/layout/final.def was checked before every draw and again
after the last one, and stayed
f16d28f98f6d781028377d3f58bd692dcfbd3038ddf53a43b5ab4b7386a82227 throughout.

Every draw passed, with no violation beyond the rules that stock blocks break too
(73,460 to 77,151 such markers a draw, in 18 to 21 rules). The default draw's drc check
took 990 s in the full run. The drc lines of seeds 2 to 11, in order::

  PASS  drc          3 of 3 items passed, 853 s
  PASS  drc          3 of 3 items passed, 886 s
  PASS  drc          3 of 3 items passed, 914 s
  PASS  drc          3 of 3 items passed, 964 s
  PASS  drc          3 of 3 items passed, 992 s
  PASS  drc          3 of 3 items passed, 984 s
  PASS  drc          3 of 3 items passed, 1072 s
  PASS  drc          3 of 3 items passed, 1049 s
  PASS  drc          3 of 3 items passed, 1112 s
  PASS  drc          3 of 3 items passed, 1002 s

The draws are listed below with their times in UTC. A draw on three cores took 14 to 19
minutes of wall time.

======  ======  ======  =======  ==============  ==========
seed    start   end     seconds  stock markers   violations
======  ======  ======  =======  ==============  ==========
2       08:26   08:40   853      76,593          0
3       08:40   08:55   886      74,707          0
4       08:55   09:10   914      75,346          0
5       09:10   09:26   964      74,804          0
6       09:26   09:43   992      75,100          0
7       09:43   09:59   984      73,668          0
8       09:59   10:17   1072     75,553          0
9       10:17   10:34   1049     73,460          0
10      10:34   10:53   1112     74,892          0
11      10:53   11:10   1002     75,093          0
======  ======  ======  =======  ==============  ==========

Coverage
========

``scripts/drc_windows.py --layout build/fast/layout/final.gds --region 58.1 6.6 209.3
103.8`` placed the window GDS of the 11 draws on the die::

  368 windows on a die of 220.320 x 157.950 um
  region: 176 windows
  build/signoff/ldpc_decoder_fast: 74 windows drawn, 41 region
  build/signoff_fast_drc_seed2: 74 windows drawn, 46 region
  build/signoff_fast_drc_seed3: 74 windows drawn, 47 region
  build/signoff_fast_drc_seed4: 74 windows drawn, 49 region
  build/signoff_fast_drc_seed5: 74 windows drawn, 39 region
  build/signoff_fast_drc_seed6: 74 windows drawn, 51 region
  build/signoff_fast_drc_seed7: 74 windows drawn, 43 region
  build/signoff_fast_drc_seed8: 74 windows drawn, 42 region
  build/signoff_fast_drc_seed9: 74 windows drawn, 47 region
  build/signoff_fast_drc_seed10: 74 windows drawn, 49 region
  build/signoff_fast_drc_seed11: 74 windows drawn, 40 region
  together: 274 of 368 windows, 147 of 176 region

The union grew as follows, taking the draws in seed order:

=============  ===========  ==============  ===============
after draw     new windows  windows drawn   region windows
=============  ===========  ==============  ===============
default        74           74 (20%)        41
seed 2         52           126             72
seed 3         37           163             94
seed 4         29           192             110
seed 5         24           216             119
seed 6         18           234             130
seed 7         13           247             136
seed 8         7            254             140
seed 9         8            262             144
seed 10        6            268             146
seed 11        6            274 (74%)       147
=============  ===========  ==============  ===============

Windows not drawn
=================

94 windows were not drawn by any of the 11 draws, 29 of them in the network region. They
were listed by the same script with ``--list`` and the die's box (0 0 220.32 157.95) as
the region. As (column, row) from the lower left::

  0,1 0,2 0,3 0,5 0,6 0,7 0,8 0,9 0,10 0,11 0,12 1,0 1,2 1,3 1,4 1,5 1,6 1,7 1,8 1,9
  1,11 2,0 2,1 2,2 3,0 3,1 3,2 3,3 3,4 4,0 4,1 4,2 4,3 4,4 4,5 4,6 4,7 4,8 4,9 4,10
  4,11 4,14 5,0 5,2 5,3 5,4 5,5 5,6 5,7 5,8 5,9 5,11 5,15 6,0 6,7 6,8 6,9 7,0 7,6 7,7
  7,8 9,14 9,15 10,7 10,8 10,9 10,10 10,12 10,15 12,3 13,8 14,0 14,6 14,8 14,9 15,0
  15,11 15,15 16,1 16,10 17,6 17,7 17,8 18,7 18,8 18,9 18,14 21,7 21,8 22,0 22,1 22,2
  22,3 22,7

Those in the network region::

  6,0 6,7 6,8 6,9 7,0 7,6 7,7 7,8 10,7 10,8 10,9 10,10 12,3 13,8 14,0 14,6 14,8 14,9
  15,0 16,1 16,10 17,6 17,7 17,8 18,7 18,8 18,9 21,7 21,8

58 of the 94 meet the outline of a macro, which the deck takes as a black box. Release
2.1 keeps release 2.0's macro places, with the channel pair at x 1.3 to 54.7 um and y
36.7 to 120.7 um and the bank band at y 64.8 to 92.8 um. 53 of the windows not drawn lie
in columns 0 to 5, over the channel pair or above and below it, and 21 of the network
region's 29 lie in rows 6 to 9 over the bank band. For a given seed the draw picks much
the same windows as it did on release 2.0 (seed 2 shares 63 of its 74 windows with
release 2.0's seed 2, and the default draw 64 with run dual_signoff_1's), so windows
over macros stay seldom drawn here too.

Not run
=======

No draw was started after 11:10 UTC, to leave the machine to the other work on it.
Seed 11 ended at 11:10:11, so seed 12 was not started. Seeds 12 to 40 were not run, and
the series stopped at 11 of the 40 draws allowed (the default draw and seeds 2 to 11)
without covering the die. The target of every window drawn at least once, or 40 draws,
was not reached. The 94 windows listed above have not been checked by DRC on this
layout.

The 10 seed draws took 9845 s of wall time (2.7 hours) in all, from 08:26 to 11:10 UTC.

Later
=====

Seeds 12 to 60 were drawn on the same layout in run drc_draws_40, which brought release
2.1 to 40 draws and 324 of 368 windows, and to 60 draws and 338.
