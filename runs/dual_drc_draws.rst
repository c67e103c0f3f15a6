========================================
Release 2.0 DRC draws: dual_drc_draws
========================================

Sign-off's DRC deck runs on a drawn sample of the die's windows: 74 of 368 on release
2.0's die, which it tiles into 23 x 16 windows of 9.579 x 9.872 um. Beside the default
draw of run dual_signoff_1, the drc check ran with seeds 2, 3 and 4 on the same layout
(final DEF f054fcbd...), each with its own folder::

  signoff run signoff/ldpc_decoder_dual.toml -D layout=build/dual/layout --only drc --seed N --out build/signoff_dual_drc_seedN

Every draw passed, with no violation beyond the rules that stock blocks break too::

  PASS  drc          3 of 3 items passed, 426 s
  PASS  drc          3 of 3 items passed, 373 s
  PASS  drc          3 of 3 items passed, 321 s

``scripts/drc_windows.py --layout build/dual/layout/final.gds --region 58.1 6.6 209.3
103.8`` placed each window GDS of the four runs on the die and counted the windows that
meet the network region::

  368 windows on a die of 220.320 x 157.950 um
  region: 176 windows
  build/signoff_dual_1: 74 windows drawn, 44 region
  build/signoff_dual_drc_seed2: 74 windows drawn, 46 region
  build/signoff_dual_drc_seed3: 74 windows drawn, 47 region
  build/signoff_dual_drc_seed4: 74 windows drawn, 45 region
  together: 194 of 368 windows, 110 of 176 region

The four draws together checked 194 of the 368 windows (53%) and 110 of the network
region's 176. The other 174 windows were not checked on this layout. The windows drawn,
as (column, row) from the lower left, with ``--drawn``:

default::

  0,13 1,12 2,15 3,5 6,0 6,3 6,8 6,12 6,13 6,15 7,0 7,3 7,5 7,13 8,1 8,4 8,6 8,8 8,15
  9,0 9,1 9,5 9,8 9,11 9,12 9,13 10,2 10,3 10,5 11,10 11,15 12,4 12,5 12,6 12,8 12,12
  12,13 13,3 13,5 13,12 13,15 14,2 14,12 15,4 15,5 16,2 16,5 16,7 16,11 16,12 16,14 17,3
  17,4 17,11 17,12 17,15 18,0 18,1 18,4 18,12 19,0 19,5 19,8 19,12 20,0 20,2 20,3 20,4
  20,14 21,1 21,2 21,11 21,14 22,13

seed 2::

  2,3 2,10 2,13 2,14 3,10 3,11 3,13 6,1 6,3 6,5 6,7 6,10 6,11 6,13 6,14 7,2 7,4 7,9 8,0
  8,4 8,5 8,6 8,8 8,11 9,1 9,4 9,5 9,6 9,12 10,3 10,11 11,12 11,13 12,1 12,7 12,13 12,14
  12,15 13,2 13,3 13,4 13,5 13,10 13,12 14,0 14,12 14,13 14,15 15,0 15,1 15,6 16,1 16,2
  16,3 16,7 17,1 17,3 17,5 17,11 17,14 18,13 19,3 19,7 19,10 20,1 20,3 20,8 20,9 20,11
  20,12 20,13 21,2 21,5 21,6

seed 3::

  0,0 0,14 2,4 2,5 2,7 3,11 3,15 4,15 5,13 6,2 6,3 6,5 6,8 6,11 6,15 7,0 7,4 8,4 8,6 8,9
  8,13 9,1 9,2 9,3 9,10 10,11 11,1 11,2 11,13 11,14 12,1 12,5 12,6 12,7 12,9 12,11 12,14
  13,2 13,5 13,6 15,0 15,1 15,4 15,6 16,4 16,5 16,9 16,11 16,12 16,14 17,1 17,3 17,4
  17,12 17,13 18,1 18,4 18,5 18,12 19,0 19,3 19,5 19,8 20,1 20,4 20,10 20,12 21,3 21,4
  21,5 21,10 21,12 22,4 22,8

seed 4::

  1,10 1,13 1,15 2,7 3,6 4,12 5,1 6,1 6,2 6,3 6,5 6,6 6,14 6,15 7,2 7,3 7,9 7,12 7,14
  8,3 8,5 8,7 8,13 9,1 9,3 9,4 9,5 9,13 10,3 10,4 10,6 11,13 12,4 12,7 12,10 12,11 12,12
  13,13 14,3 14,5 14,6 14,11 14,15 15,1 15,3 15,4 16,1 16,2 16,3 16,6 16,8 16,13 16,15
  17,3 17,4 17,5 17,10 18,0 18,12 19,1 19,4 19,5 19,6 19,11 19,14 20,2 20,5 20,6 20,13
  21,4 21,11 21,15 22,2 22,9
