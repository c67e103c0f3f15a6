======================================
ECO 1 DRC over 31 draws: eco_drc_draws
======================================

Sign-off's DRC check runs the deck on a drawn sample of 63 of the die's 315 windows. To
find out whether the deck saw every place that the ECO changed, the drc check was run on
release 1.1's layout (final DEF aab2aff4..., the layout of runs eco_signoff_1 and
release_1_1) with 30 other draws beside the default one::

  signoff run signoff/ldpc_decoder_eco.toml --only drc --seed N -j 4 --out DIR

with N from 2 to 31, each into a folder of its own, three at a time. Seeds 5 to 31 ran in
a clean checkout of the release commit 7df547c, and seeds 2 to 4 in a checkout with the
same ECO layout (run record eco_signoff_1). Every draw passed:
63 windows, 0 violations beyond the stock rules, and the GDS's wires and cells matched
the database. A draw took 10 to 14 minutes.

Windows
=======

``scripts/drc_windows.py`` places each drawn window from its GDS, and with ``--before``
it compares release 1.0's GDS with release 1.1's, layer by layer, and lists the windows
where a shape was added or removed. The figures below come from the script at commit
1896f77::

  python3 scripts/drc_windows.py --list --layout build/eco/layout/final.gds \
    --before build/layout/final.gds --region 66.03 108.64 142.19 146.61 DRAW_FOLDERS...

The ECO changed shapes in 32 windows, on the cell layers, M1 to M7 and the vias up to V6.
M8, M9, V7 and V8 are unchanged. Every one of the 32 windows was drawn at least once, 22
of them in the first four draws, and the deck found no violation in any of them.

=====================================  =====================  =====================
Windows                                four draws (0, 2-4)    31 draws (0, 2-31)
=====================================  =====================  =====================
drawn, of 315                          165                    265
changed by the ECO, of 32              22                     32
meeting the placement region, of 36    23                     35
=====================================  =====================  =====================

The draw is not uniform. Of the 50 windows that no draw took, 30 are at least half
covered by SRAM macros and 14 hold fewer than 20 logic cells, at the die's corners and
edges. Window (7, 12), at 68.65 to 78.46 um by 118.15 to 128.00 um, holds 303 cells and
meets the placement region, but no draw took it. No shape changed there, so it is as in
release 1.0.

Correction
==========

The first version of the script took the windows as 10 um squares and placed each by
the middle of its V2 shapes. Sign-off tiles the die evenly (9.807 x 9.846 um here), and
the script stopped on seed 8, where two windows fell on one square. Run record
eco_signoff_1 gave 28 of 45 region windows for the four draws, and the corrected figure is
23 of 36. The count of 165 windows overall was right. The script now places a window by
the vias above the cells, which a window's GDS keeps to within 0.6 um of it, and it fails
when a window fits no square or several, when two files fall on one window, and on a GDS
without a die area.
