==================================
Metal-only trial: metal_trial
==================================

Release 2.2's spare cells were taken into use once, on a copy of its final database that
is not released, to show that a change can be made in metal alone and signed off with
its base layers held. ``make metal-trial`` cut the tie of the data input of
``spare_core_x09_y03_flop0`` and joined the island's two inverters between
``spare_core_x09_y03_flop1``'s output and that input. Both flops are spares, so no
function of the block changed. The script (``flow/metal_change.tcl``) lifted the
dont_touch marks of the two inverters and the two nets it edited for the edit and set
them again, destroyed the wires of the nets whose pins changed, and routed them by the
incremental global route and the detailed route::

  metal_change: island spare_core_x09_y03, 4 nets rerouted, 0 router violations, 11 s
  metal_change: spare_core_x09_y03_low: layers before {M1 M2 M3 M4}, after {M1 M2 M3}
  metal_change: spare_core_x09_y03_flop1_scan_q: layers before {M1 M2 M3 M4}, after {M1 M2 M3 M4 M5}
  metal_change: spare_core_x09_y03_change_a: layers before {}, after {M1 M2 M3}
  metal_change: spare_core_x09_y03_change_b: layers before {}, after {M1 M2 M3 M4}

The change took 11 s in the router and 35 s with the GDS merge. The copy was then checked
by sign-off's frozen, routing and DRC checks under ``signoff/ldpc_decoder_spare_metal.toml``,
whose [frozen] table keeps the base layers, the pins and the outline of release 2.2's
final DEF and holds M8 and M9::

  PASS  frozen       5 of 5 items passed, 176 s
  PASS  routing      6 of 6 items passed, 645 s
  PASS  drc          3 of 3 items passed, 1258 s
  figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4,
    router_violations 0, drc_violations 0

The frozen check reads 0 changes on the base layers, the pins, the outline, M8 and M9.
Sign-off counts the same four nets rerouted as the script, so the detailed route moved
no other net. The changed shapes lie on M1 to M5 and their vias, in one DRC window
(11, 4), which the default draw did not take (``scripts/drc_windows.py --before``)::

  changed: 1 windows
  build/signoff_spare_metal: 74 windows drawn, 0 changed
  not drawn (changed): window (11, 4) at (105.370434783,39.4875;114.949565217,49.359375)

A second DRC draw with seed 6, which takes that window, passed (``PASS  drc  3 of 3
items passed, 838 s``), and the window count with both draws holds every changed window::

  build/signoff_spare_metal_seed6: 74 windows drawn, 1 changed
  together: 127 of 368 windows, 1 of 1 changed

``make metal-trial`` now runs that second draw (``METAL_DRC_SEED``) and the count with
``--all-drawn``, which fails unless the draws took every changed window. Given the
default draw alone, the count failed with ``FAIL 1 windows of interest not drawn``. The
make target was then run end to end on the same copy (39 min on three cores, the
layout stage already built) and passed: frozen, routing and DRC on the default draw, DRC
on seed 6, and the count with 1 of 1 changed window drawn.

Not run on the copy: timing, the bench and the rest of sign-off, since the change
touches only spare cells. A real change must be signed off in full and timed at FF in
particular, as the integration notes, section Metal-only changes, state.
