==================================================
Release 2.2 DRC draws: spare_drc_draws
==================================================

Sign-off's DRC check runs the deck on a draw of 74 of the die's 368 windows. Release
2.2's final layout (run spare_signoff_1, final DEF f80556e4..., final GDS c80ec793...)
was checked on the default draw of that run and on seeds 2 to 41, 41 draws in all, each
as::

  signoff run signoff/ldpc_decoder_spare.toml -D layout=build/spare/layout --only drc --seed N -j 3 \
    --out build/signoff_spare_drc_seedN

Up to five ran side by side, each pinned to three cores, and a queue script checked the
final DEF's content sum before each draw. Every draw passed with no violation beyond the
rule classes that stock blocks break too. A draw took 767 to 879 s and 2,087 to 2,382
CPU-s, and peaked at 3.2 GB.

The windows drawn were counted by ``scripts/drc_windows.py``, with the cells of each
window never drawn from the final DEF::

  $PYTHON_EXE scripts/drc_windows.py --growth --list --cells build/spare/layout/final.def \
    --layout build/spare/layout/final.gds --region 0 0 220.32 157.95 build/signoff/ldpc_decoder_spare \
    build/signoff_spare_drc_seed2 ... build/signoff_spare_drc_seed41

=====  ==============
Draws  Windows drawn
=====  ==============
1      74
10     274
20     305
30     313
41     322 of 368
=====  ==============

46 windows were never drawn, and DRC has not checked them. As (column, row) from the
lower left, with the count of cells other than fill, decap cells and taps that meet the
window, m where it meets a macro and M where it lies inside one (the median over the
die is 298.5 cells)::

  0,1:0 0,6:0m 0,7:0m 0,8:0m 0,9:0m 0,11:0m 1,2:0 1,3:1m 1,4:0m 1,5:0m 1,7:0m 1,11:0m
  2,0:4 2,1:0 2,2:0 3,1:0 3,2:0 4,0:4 4,1:0 4,2:1 4,4:0M 4,5:0M 4,6:0M 4,7:0M 4,8:0M
  4,9:0M 5,0:7 5,4:6m 5,6:0m 5,7:0m 5,8:0m 5,9:0m 5,11:23m 6,0:14 6,7:0m 6,9:28m 7,0:12
  9,15:93 14,0:5 14,9:26m 17,7:0m 17,8:0m 18,8:0m 18,9:32m 22,0:8 22,3:2

29 of the 46 meet a macro outline and 6 lie wholly inside one, where the deck sees a
black box. 15 of the other 17 lie in the lower left fill corner below the channel pair
(columns 0 to 7, rows 0 to 2) and on the east edge (column 22), with at most 14 cells
each. The other two are window 14,0 on the south edge, with 5 cells, and window 9,15 on
the north edge, over the AHB pins, with 93 cells.
The 46 hold 263 cells in all. In the network region (61.4 5.8 215.2 100.3, that of the
congestion check) 175 of 187 windows were drawn, and 6,0 6,7 6,9 7,0 14,0 14,9 17,7 17,8
18,8 18,9 22,0 22,3 were not.

The last eleven draws added nine windows, so drawing every window would take many more
draws. The windows never drawn are much the same as release 2.1's (run drc_draws_40),
since the outline, the macros and the fill corners are the same.

Seeds 42 to 46
==============

Five more draws ran side by side at the end, to reach window 9,15. All five passed with
no violation and added windows 0,11, 2,0 and 4,1, so 46 draws took 325 of 368 windows.
Window 9,15 was still not drawn, and 43 windows stay unchecked (28 meet a macro, 259
cells in all)::

  together: 325 of 368 windows, 325 of 368 region
  not drawn (region): 43 windows, 28 meet a macro (6 inside one), 259 cells, at most 93 in one

The layout was built again afterwards from the settings of commit 8bce72c, which drop an
unread variable. Its final DEF, LEF and Liberty are the same, and its GDS has another
content sum because the merge writes the time into the file. The draws were not run
again on that GDS.

Draws on the released GDS
=========================

Run release_2_2 merged the GDS again from the same final DEF (GDS 83034c18..., which
differs by the merge's time stamps). Its default draw and five more, seeds 47 to 51,
each pinned to three cores side by side (836 to 893 s a draw, 3.2 GB), ran on that GDS
in the release checkout::

  signoff run signoff/ldpc_decoder_spare.toml -D layout=build/spare/layout --only drc --seed N -j 3 \
    --out build/signoff_spare_drc_seedN

All six passed with no violation beyond the rule classes that stock blocks break too.
``scripts/drc_windows.py --growth`` counts 224 of 368 windows drawn by the six. Window
9,15 was again not drawn. The 46 draws above were not run again on this GDS.
