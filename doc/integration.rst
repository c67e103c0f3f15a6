==============================
ldpc_decoder integration notes
==============================

ldpc_decoder is delivered as a flat ASAP7 hard macro with ten SRAM macros inside it. The
controller places four instances, and each one is a self-contained block with its own
core and fabric clocks and resets. Its function and ports are specified in the
ldpc_decoder specification and the ldpc_decoder interface. Figures marked "to be
measured" have not yet been taken from a run.

Hand-off views
==============

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - Full layout, with the standard cells and the SRAM macros merged in
   * - LEF
     - Abstract with the outline, signal pins, M9 power pins, and obstructions on M1
       to M7 that leave the reserved M7 tracks open
   * - Liberty
     - Timing model at the SS corner (0.63 V, 100 C) and at the FF corner
   * - Netlist
     - Verilog netlist of the final layout, with the scan chains stitched
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints by mode, one file for mode func and one for mode shift

The SRAM macros have typical-only timing views, so the Liberty models of the block are
estimates on the paths through them.

Outline and pins
================

The outline is a landscape rectangle of 1.40:1, fixed at RTL freeze. The die is
219.942 x 157.680 um and the core 217.782 x 155.520 um, sized for 46% utilization from
the first full-size synthesis, smaller than the planned 245 x 175 um because the cell
area came out below its estimate.

==========  ===============================================================
Edge        Pins
==========  ===============================================================
west        sd_valid, sd_ready, sd_last, sd_data[95:0]
east        dec_valid, dec_ready, dec_last, dec_data[63:0]
north       ``ahb_*``, fab_clk, fab_rst_n
south       core_clk, core_rst_n, scan_en, scan_in[39:0], scan_out[39:0]
==========  ===============================================================

The soft-data pins face the flash channel datapath and the decoded-output pins face the
host buffer. Pin layers and positions are given in the LEF.

Routing over the block
======================

The block routes signals on M1 to M7 and power straps on M9, and leaves M8 free of straps. A third of
the M7 tracks
across the whole outline are kept free by routing blockages, and the top level can route
its flash-channel buses over the block on them. No other top-level signal may cross the
block below M8.

Power
=====

VDD and VSS are M9 straps 0.5 um wide over the whole outline. Every free window between
the reserved M7 tracks holds one of each, 1 um apart, so each net has a strap every
3.072 um. Via stacks run down to the M1 and M2 rails and, with four or five cuts a layer,
to the M4 power pins of the macros. The block's power pins are its M9 straps (70 VDD and
71 VSS shapes), and the top-level grid must connect to every one of them along its
length. The block's static IR drop is analysed from those pins, and the drop in the
top-level grid up to them adds to it, so the chip budget must leave the specification's
3% per rail for the block itself. Sign-off measured 1.22% on VDD and 0.74% on VSS (run
route_4). A strap fed only from its two ends would add about 12 mV over the 155 um
height.

============================  ========  ===============  ==========================
Source                        Count     Each, counted    Total
============================  ========  ===============  ==========================
64x64 register-file macros    8         7.34 mW          58.7 mW
256x128 SRAM macros           2         5.99 mW          12.0 mW
standard cells and clock                                 34.1 mW
============================  ========  ===============  ==========================

The macro figures are the kit's Liberty internal power at the workload's activity plus
the specification's estimates of 1.5 mW and 3 mW a macro, which sign-off adds. Both are
estimates, since the kit's memory views are not characterized. The standard-cell figure
comes from the workload run of the testbench on the final netlist (run signoff_1, 104.8 mW
in all).

Clocks and resets
=================

==========  ===========  =====================================================
Port        Period       Notes
==========  ===========  =====================================================
core_clk    943 ps       1.06 GHz, setup uncertainty 30 ps, hold 8 ps
fab_clk     2.5 ns       400 MHz, asynchronous to core_clk
==========  ===========  =====================================================

In mode shift both clocks run at 10 ns (100 MHz). core_rst_n and fab_rst_n are active
low, asserted asynchronously and synchronized inside the block. Each must be held low for
at least four cycles of its own clock while both clocks run, and they may be applied
alone or together. A reset of one domain alone leaves the other domain running, as the
ldpc_decoder specification, section Resets, describes. sd_ready and dec_valid follow
core_rst_n, and ahb_hreadyout and ahb_hresp follow fab_rst_n, through the reset
synchronizer's asynchronous clear and an AND gate, so each of those outputs has a path
from its reset pin. The decoded-output stream has no start marker, so the host buffer's
receiver should be reset with core_rst_n.

Scan
====

The block has 40 scan chains on scan_in[39:0] and scan_out[39:0]. Chains 0 to 37 hold
core-domain flops and shift on core_clk, and chains 38 and 39 hold fabric-domain flops and
shift on fab_clk. Each chain holds at most 800 flops. In the final layout (run
signoff_2) the core chains hold 521 or 522 flops and the fabric chains 422 and 423. scan_en
selects shift and is also the test enable of every clock gate, so the gated clocks run
during shift. In functional use scan_en must be 0.

Port budgets
============

The budgets below hold at the SS corner in mode func, with 5% OCV and hold also checked at
FF. Every port is driven by a BUFx4_ASAP7_75t_L and loaded with 5 fF in the constraints.

==========  =========  ===========  ============
Ports       Clock      Input delay  Output delay
==========  =========  ===========  ============
``sd_*``    core_clk   425 ps       425 ps
``dec_*``   core_clk   425 ps       425 ps
``ahb_*``   fab_clk    1.25 ns      1.25 ns
all, shift  both       2.5 ns       2.5 ns
==========  =========  ===========  ============

Every ``sd_`` and ``dec_`` output is driven from a flop, sd_ready and dec_valid through
their reset gate, and every such input passes through at most a few gates to a flop. Counted from the clock edge at the pin,
943 - 425 - 30 ps leaves 488 ps inside the block. A ``dec_`` output register gets its
clock after the insertion delay L of the tree, so 488 ps - L remains for the register and
the path to the pin. Sign-off measured a mean insertion delay of 213 ps (run
signoff_1). The constraints refer the port delays to the mean clock arrival of the
domain's registers, so the top level must balance its clock to the block's insertion
delay, which the Liberty model carries. The block met these budgets at sign-off at both corners (run
signoff_1).
