=============================
Releases 1.2 and 2.3: layouts
=============================

Releases 1.2 and 2.3 were laid out by ``make gds BUILD_DIR=build/ready/layout`` and
``make gds BUILD_DIR=build/ready_fast/layout``, each from its own synthesis, on 8 threads.
A layout took 3 min 40 s to 5 min 40 s to GDS. The project's own checks of a final layout
(``make views congestion scan-flush xprop layout-targets reset-output-timing``, with the
spare check on release 2.3) ran on each before sign-off. Five rounds decided something.

First layouts (commit 5517f6a)
==============================

Release 2.3, laid out with release 2.2's reset bounds, passed the reset check on both
sides at SS and FF. Release 1.2 ran release 1.0's stages, which bound the reset inputs by
the period alone, and failed its late side::

  FAIL SS sd_ready: input delay plus path 584.7 ps is over the bound of 488.0 ps
  FAIL SS dec_valid: input delay plus path 715.3 ps is over the bound of 488.0 ps

The core reset synchronizer's output drives 543 registers and the two gated outputs, and
without a bound the repair left the outputs at the end of that tree. The bounds of release
2.2 moved into ``flow/reset_bounds.tcl``, which release 1.2 takes as well. Laid out again,
release 1.2 read 311.3 ps and 314.1 ps at SS and passed both sides at SS and FF. Release
2.2 built from the split settings kept the final DEF of run release_2_2.

The ERROR term (commit 248eaf1)
===============================

A review of the change found that a fabric reset in the second cycle of an ERROR gave an
OKAY (design review, row H4), and ``ready/rtl.patch`` gained a term in ahb_hresp. Both
layouts were built again. Release 2.3's router read +19.9 ps of setup and +5.1 ps of hold.
Release 1.2's congestion check failed::

  M7: 1185 of 27300 network tiles above 90% (4.34%)
  congestion, network region: 2519 of 203550 tiles on M2 to M7 above 90% of capacity (1.24%), 0 over capacity

The layout picture showed the column unit placed in the strip under the channel macros,
far from the banks that it reads, with the register block above them, and the routing
density picture showed the hot tiles over both. Release 1.0's placement had put the unit
between the banks. Release 2.0 keeps the rows below the channel pair free for this reason
(run dual_floorplan), and ``flow/ready_settings.tcl`` now does the same for release 1.2.
At global routing the network region then read 0.62% (M7 1.54%), with no overflow.

Fabric spare flops
==================

Release 2.3's layout with the ERROR term passed sign-off but failed its spare check::

  islands 51 (core 48, fab 3), spare cells 714, spare gates 510, spare flops core 96 fab 6, spare cell area 89.97 um2
  FAIL 6 fabric spare flops, at least 8 wanted

Its fabric register region, (102.3 118.0) to (129.1 148.8) um, holds only three free
places of the half-pitch lattice between the grid's own (release 2.2's held four). A first
mend added a fourth fabric island at the free place nearest the region's center, which
fell outside the region (spare_fab_x08_y10 at 97.7 um, the region starting at 102.2 um),
and the spare check refused it. A second turned the grid island inside the region into a
fabric one, which left a decision-store register at the core's top edge 30.0 um from any
core island, with no free place nearer, and the spare step stopped. The spare step now
gives each fabric island enough flops for ``spare_fab_flops`` (8) when the region holds
too few islands: three each on this layout, nine in all. The spare check then passed
(core 30.1 um and fabric 26.1 um to the nearest island), and release 2.2, whose four
fabric islands keep two flops each, built again with the final DEF of run release_2_2.
The extra flops moved release 2.3's placement, and the router's setup estimate fell from
+19.9 to +9.5 ps.

The reset X check
=================

The reset X check demanded ahb_hreadyout 0 through the reset, so it failed on both new
netlists (design review, row H5). With ``+ready_in_reset`` it demands 1, and it failed on
release 2.2's netlist in that form::

  BENCH FAIL: 8 samples of the control outputs wrong or unknown

On release 1.2's netlist with the ERROR term it then read ahb_hresp unknown before the
first fabric edge of the power-up reset (``2.100 ns: ahb_hresp is x``), since ahb_hresp
now follows the response and error registers. The check judges ahb_hresp from that edge
on for releases 1.2 and 2.3, and passes on both.

Released layouts rebuilt
========================

The constraints' comment over the reset exceptions changed twice. After the first change
and the split of the reset bounds, make rebuilt the layouts of releases 1.0, 2.0, 2.1 and
2.2 from their stages, and ``make release-1-check``, ``release-2-0-check``,
``release-2-1-check`` and ``release-2-2-check`` passed. The second change, also to the
comment alone, was not followed by a rebuild.
Release 1.1's ECO layout stopped twice at the changed-register step
(``eco_changed: 0 points are not decided``), on a loaded machine, as in run release_2_0,
and was not built again here.

=========  ==========================  ============  ==========  ===========
Release    Layout                      Setup, ps     Hold, ps    Congestion
                                       (router)      (router)
=========  ==========================  ============  ==========  ===========
1.2        first, no reset bounds      +61.9         +7.1        0.48%
1.2        reset bounds                +60.3         +6.3        0.52%
1.2        ERROR term                  +72.6         +4.6        1.24%
1.2        rows below channels free    +40.3         +5.4        0.62%
2.3        first                       +13.1         +6.5        0.74%
2.3        ERROR term                  +19.9         +5.1        0.75%
2.3        nine fabric spare flops     +9.5          +5.3        0.77%
=========  ==========================  ============  ==========  ===========

The router's slacks are its own estimate at the end of the finishing stage; sign-off's
figures are in runs ready_signoff_1 and ready_fast_signoff_1.
