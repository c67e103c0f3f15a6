========================================
ECO 1 layout and sign-off: eco_signoff_1
========================================

The ECO of the sampled event counters was built on release 1.0's routed database with
``make eco-layout`` and signed off with ``make signoff-layout BUILD_DIR=build/eco/layout
SIGNOFF_FLAGS=--record`` from commit fedb05f (the ECO's layout sources are those of that
commit). Release 1.0's stages were not rebuilt: every one of their content sums matched.

Sign-off gave **SIGNOFF PASS** for ldpc_decoder_eco: 31 passed, N/A antenna (the kit has no
rules), levels and record (written, not compared), in 29 minutes. The project's own checks
passed on the ECO layout except the view check, whose miss was then listed in
signoff/pending and closed in run record eco_views_1.

What was carried
================

The equivalence run of release 1.0's synthesis against the patched synthesis listed 163
registers that differ and none undecided. Their fan-in cones, 1,101 gates with 900
register outputs and 28 ports as leaves, were carried into the routed database with the
65 new flops. The old cones' gates that drive nothing afterwards, 844 cells, were removed.
The transplanted netlist and the final one were each proved equal to the patched RTL.

Frozen figures against the targets
==================================

==============  ========  ======
Figure          Target    ECO
==============  ========  ======
cells_added     1,283     1,172
cells_removed   970       844
cells_resized   8         0
cells_moved     0         0
nets_rerouted   3,500     3,209
==============  ========  ======

Timing, before and after
========================

================================  ================  ================
Figure (sign-off)                 release 1.0       ECO
================================  ================  ================
setup, func SS (ps)               +43.7             +43.7
setup, func TT / FF (ps)          +183.9 / +252.6   +183.5 / +251.9
setup, shift SS (ns)              +6.51             +6.30
hold, FF, both modes (ps)         +3.86             +2.72
hold, SS (ps)                     +31.4             +29.5
clock skew (ps)                   24.4              27.4
port register skew (ps)           7.7               8.2
================================  ================  ================

The ECO's worst setup path at SS in the layout flow's extraction runs from ahb_haddr
through the new address decode to ahb_hrdata. It missed by 205 ps after the transplant
and was repaired to +3.1 ps there, with every release cell held in size and place. Sign-off
reads it at +52.4 ps (ahb_haddr[3] to ahb_hrdata[20]), so the block's worst path stays a
core path at +43.7 ps.

Layout
======

- Congestion (global route of the final layout as a whole, stage 9_eco_global_route):
  0 overflow, 0.91% of the network region's tiles above 90% (release 1.0: 0.93%), whole
  core 1.08%.
- IR drop: VDD 0.78% (5.47 mV) at 95.0 mW, as in release 1.0 (estimate).
- DRC: 0 violations beyond stock, on 63 of 315 windows. With seeds 2, 3 and 4 (each its
  own run of the drc check) the deck also found 0 violations on 63 windows each.
  ``scripts/drc_windows.py`` placed each drawn window from its GDS. Of the 36 windows
  that meet the new cells' placement region (66.03, 108.64 to 142.19, 146.61 um, from
  stage 3_eco_place), the four draws took 23, and 165 of the 315 windows overall. The
  windows where the ECO changed a shape, and 27 further draws that took all of them, are
  in run record eco_drc_draws, which also corrects the region counts first given here.
- LVS pass, routing pass, router 0 violations.
- Scan flush of all 40 chains (fabric chains 455 and 455 flops), reset X check and layout
  targets pass. SLVT 0%, reserved M7 tracks empty.
- Cells: 59,184 synthesized, 68,222 placed, cell area 11,232 um2, utilization 54.1%.

Mutants
=======

The mutants check drew 30/30 and 19/20 with the default draw (survivor: channel_buffer.sv
line 37, fetched inverted). With seeds 2, 3 and 4 on the same bench it caught 26/30 and
18/20, 29/30 and 18/20, and 29/30 and 20/20. Every survivor lies in release 1.0's logic,
none in the register block's new logic. They are listed in the README and have no better
test yet.

Failures on the way
===================

- The first sign-off runs of the layout failed on a SPEF syntax error (new net names with
  backslashes) and on port buffers (cone inputs joined ahead of the release's input
  buffers). Both were mended in the transplant.
- The view check first skipped the comparison with sign-off, because the ECO's report
  names two DEF files. It now finds the layout by its whole path and fails without one.
  It then failed on the ECO: the hand-off views read func SS setup 32.3 ps and shift SS
  setup 38.1 ps below sign-off, beyond its bound of 18.9 ps. The layout flow's extraction
  gives the read path's nets about 9% more capacitance than sign-off's. A repair with a
  setup margin of 25 ps (12.1 ps after) or 60 ps (0.9 ps, with 30 slew misses) did not
  lift the path, and the margin stays at 5 ps. The cause was the layout flow's
  extraction, and the views were built again on sign-off's (run record eco_views_1).
