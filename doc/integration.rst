==============================
ldpc_decoder integration notes
==============================

ldpc_decoder is delivered as a flat ASAP7 hard macro with ten SRAM macros inside it. The
controller places four instances, and each one is a self-contained block with its own core
and fabric clocks and resets. Releases 1.0 and 1.1 have one column unit, so an iteration
takes 2,304 core cycles. Release 2.0 has two, and an iteration takes 1,152 cycles. Release
2.1 is release 2.0 at 1.2 GHz, release 2.2 is release 2.1 with spare cells for metal-only
changes, and releases 1.2 and 2.3 are releases 1.1 and 2.2 laid out again with the AHB
port ready through a fabric reset. The function and ports are specified in the
ldpc_decoder specification and the ldpc_decoder interface.

The layout figures below come from the released layout and name the run that measured
them. The pin, outline and port timing tables are generated from that layout by the
make targets named beside them, and ``make views-check`` fails when they no longer match
it.

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, the sampled event counters (specification,
section ECO 1). Nothing changes at the pins or the outline: the pin table, the pin
order, the outline, the power straps on M8 and M9, the macro places and the clock tree's
cells are those of release 1.0, and sign-off's frozen check holds them. The changes that
integration sees are these:

- Three register addresses, SAMPLE (0x018), DONE_SAMPLE (0x01C) and FAIL_SAMPLE (0x020),
  which release 1.0 answers with ERROR (interface, section Registers).
- New views, committed in ``views/1.1/`` and built by ``make views
  BUILD_DIR=build/eco/layout`` into ``build/eco/layout/views/``. The LEF differs from
  release 1.0's only in the obstructions over the register block.
- The port timing of release 1.1 is in ``doc/port_timing_1.1.rst``. The setup slack of
  the ``ahb_`` inputs at SS falls from 248.8 ps to 49.5 ps, because the read path now
  decodes the new addresses, and that of the ``ahb_`` outputs from 785.7 to 677.9 ps.
  The ``sd_`` and ``dec_`` ports move by up to 11 ps, mostly because release 1.1's SPEF
  is sign-off's extraction, where release 1.0's came from the layout flow's own, which
  reads about 12% more wire capacitance (run record eco_views_1).
- The fab_clk tree has 65 more sinks on 8 of its leaves. Its latency at SS spreads from
  92.0 to 123.3 ps, where release 1.0 had 90.8 to 111.3 ps (the ECO's change report).
- The fabric scan chains (38 and 39) hold 455 flops each in place of 422 and 423.

Release 1.0's views stay buildable by ``make views`` and are committed in ``views/``.

Release 2.0
===========

Release 2.0 is release 1.1's function with two column units (specification, section
Release 2.0). Its ports, pin order, clocks, modes, register map and scan ports are
those of release 1.1, but it is a different macro: a larger outline, other pin
positions, other port timing and other views, under the same cell name ``ldpc_decoder``.
A chip therefore takes either release 1.x or release 2.0, never both, since the two
LEF and Liberty cells would have one name.

- The views are committed in ``views/2.0/`` and built by ``make views
  BUILD_DIR=build/dual/layout`` into ``build/dual/layout/views/``. Its SPEF is sign-off's
  extraction, as release 1.1's.
- The die is 220.320 x 157.950 um (34,800 um2). The pins keep their edges and their
  order, with positions scaled to the outline. The tables below are generated from
  release 2.0's layout (``make pin-table BUILD_DIR=build/dual/layout``).
- The core_clk tree's insertion delay at SS is 234 ps (sign-off's mean, run
  dual_signoff_1), against 232 ps in release 1.1.
- The core scan chains hold 521 or 522 flops and the fabric chains 455.
- The block draws about 105 mW at the workload's activity, where release 1.x draws
  95 mW (estimates, runs dual_signoff_1 and signoff_4). The supply straps on M8 and M9
  keep release 1.0's pitch.

.. include:: outline_2.0.rst

.. include:: pin_groups_2.0.rst

.. csv-table:: Signal pins of release 2.0
   :file: pins_2.0.csv
   :header-rows: 1
   :widths: 22 14 12 12 20 20

The port timing of release 2.0, in the form of section Port budgets (``make
timing-table BUILD_DIR=build/dual/layout``):

.. include:: port_timing_2.0.rst

Release 2.2
===========

Release 2.2 is release 2.1 with islands of spare cells for metal-only changes
(specification, section Release 2.2). Its function, outline, pins, pin layers and
shapes, port budgets, register map, modes and scan ports are release 2.1's, so it is a
drop-in replacement for release 2.1, under the same cell name. It is released at commit
888e806 (run release_2_2).

- The views are committed in ``views/2.2/`` and built by ``make views
  BUILD_DIR=build/spare/layout`` into ``build/spare/layout/views/``. The SPEF is
  sign-off's extraction. The LEF's outline and pins are release 2.1's.
- The clock tree is new. The arrivals at the reference registers below are 5.3 ps
  earlier (early) and 0.7 ps earlier (late) than release 2.1's at SS, and 2.9 to 3.2 ps
  later at FF (run spare_signoff_1). A top closed against release 2.1 must be timed
  again with release 2.2's views, with its hold on the port paths checked at FF.
- The worst port slack is the ``sd_`` inputs' setup at SS, +13.7 ps against release
  2.1's +21.9 ps, and their hold at FF, +10.9 ps against +17.9 ps.
- The block draws about 119 mW at the workload's activity (estimate), and its static drop
  is 1.00% on VDD (run spare_signoff_1). No cell is SLVT.
- The resets must be asserted in step with their clocks (section Resets).

The port timing of release 2.2 (``make timing-table BUILD_DIR=build/spare/layout``):

.. include:: port_timing_2.2.rst

Spare cells
-----------

Release 2.2 holds 50 islands of 14 cells each: two scan flops (SDFHx1), ten gates (two
INVx1, AO32x1, OA332x1, AND2x2, OR2x2, NOR2x1, NAND2x1, XOR2x2, BUFx2) and a TIELOx1 and
a TIEHIx1, all LVT. Every gate input and flop data input is on the island's TIELO net,
the gate outputs and the TIEHI output are open, and the flops are on their domain's
clock tree and scan chains with their data tied. 46 islands are on ``core_clk`` and 4 on
``fab_clk``, in the fabric register block's region, which gives 92 core and 8 fabric
spare flops. Every register lies within 30.4 um of routed length of an island of its own
domain (run spare_signoff_1). An island is named by its place on a lattice of 12.12 x
12.98 um from the core's lower left corner, and its cells by role, for example
``spare_core_x09_y03_nand2`` or ``spare_fab_x10_y10_flop0``. The table gives each island's
place (the centre of its cells' bounding box) and its cells.

.. include:: spares_2.2.rst

Metal-only changes
------------------

A bug found in release 2.2 after its masks are made is fixed by a change in metal alone,
which is a release of its own. The change:

1. Takes the spare cells of the island nearest the logic that it changes, of the domain
   of the registers that it touches. A gate taken from 25 um away costs about 60 ps at
   SS out and back, so a change on a path with less slack uses the island beside it.
2. Reads the released final database and edits it by script: it cuts a spare input from
   its tie net, joins it to the change's nets and removes the dont_touch mark of the
   cells and nets it edits for the edit alone. Every cell keeps its place, and no cell
   is added, removed or resized.
3. Routes only the nets whose pins changed, by the incremental global route and the
   detailed route, on M1 to M7, and writes the GDS.
4. Is timed at SS and FF with sign-off's extraction. A spare flop taken into use is LVT,
   whose clock-to-output at FF is about 8 ps shorter than the RVT registers', so its
   hold at FF is checked in particular.
5. Is signed off by a configuration of its own with a [frozen] table that keeps the base
   layers, the pins and the outline from the released final DEF, and holds the M8 and
   M9 straps, beside the full sign-off of the changed layout. Its DRC draws must take
   every window whose shapes changed, which ``scripts/drc_windows.py --before
   --all-drawn`` checks, since the default draw takes only a fifth of the windows.

``make metal-trial`` runs steps 2, 3 and 5 on a copy of release 2.2's final database: it
joins two inverters of island ``spare_core_x09_y03`` between its second flop's output and
its first flop's data input, which touches no function (run metal_trial).

Release 2.1
===========

Release 2.1 is release 2.0 at a core clock of 833 ps (specification, section Release
2.1). Its outline, pins, pin layers and shapes, port budgets, register map, modes and
scan ports are release 2.0's, so it takes release 2.0's place in a chip whose core clock
runs at 1.2 GHz. It has its own views under the same cell name, and, as release 2.0, it
cannot share a chip with release 1.x.

- The views are committed in ``views/2.1/`` and built by ``make views
  BUILD_DIR=build/fast/layout`` into ``build/fast/layout/views/``. The SPEF is sign-off's
  extraction. The stand-alone SDC of mode func gives ``core_clk`` at 833 ps.
- The die, the signal pins and the supply pins are those of the release 2.0 tables
  above. The layout targets check holds release 2.1's layout to them.
- The ``sd_`` and ``dec_`` ports keep 425 ps of outside delay, which leaves the block
  378 ps of an 833 ps cycle, and ``ahb_`` keeps 1.25 ns. The reset inputs are bounded to
  833 ps on the wire, against 943 ps in release 2.0.
- The clock tree is new. Its insertion delay is 228 ps at SS (sign-off's mean, run
  fast_signoff_1), 6 ps under release 2.0's, and the arrivals at the reference registers
  below are 6 to 10 ps earlier than release 2.0's. A top closed against release 2.0
  must therefore be timed again with release 2.1's views, and its hold on the port paths
  checked at FF in particular.
- No cell of the block is SLVT. 11,700 cells are LVT, against 7,133 in release 2.0.
- The block draws about 119 mW at the workload's activity (estimate, with the macro
  estimates scaled to 1.2 GHz), and its static drop is 1.00% on VDD.

The port timing of release 2.1 (``make timing-table BUILD_DIR=build/fast/layout``):

.. include:: port_timing_2.1.rst

Releases 1.2 and 2.3
====================

Releases 1.2 and 2.3 keep the AHB port ready with OKAY through a fabric reset (section
Resets). Release 1.2 takes release 1.1's place in a chip, with release 1.0's outline,
pins, pin layers and shapes, and release 2.3 takes release 2.2's, with release 2.0's, and
keeps release 2.2's spare islands and metal-only procedure. Each is a new layout under the
same cell name, so a top closed against the release it replaces must be timed again with
its views, and its hold on the port paths checked at FF.

- The views are committed in ``views/1.2/`` and ``views/2.3/`` and built by ``make views
  BUILD_DIR=build/ready/layout`` and ``make views BUILD_DIR=build/ready_fast/layout``. The
  SPEF is sign-off's extraction.
- The pins are those of the release 1.x and release 2.0 tables above, and the layout
  targets check holds each layout to its table.
- A master must keep the bus IDLE, or the block deselected, until the third rising edge of
  fab_clk after fab_rst_n rises, or the fourth if the top releases fab_rst_n out of step,
  and software polls STATUS until WRITABLE is 1 before it writes LIMIT or TABLE.
- Release 1.2: core_clk insertion delay 216 ps at SS (sign-off's mean, run
  ready_signoff_1), about 94 mW at the workload's activity and a static drop of 0.78% on
  VDD (estimates). The worst hold of a port path at FF is +4.2 ps, on the ``sd_`` inputs.
- Release 2.3: core_clk insertion delay 226 ps at SS (run ready_fast_signoff_1), about
  119 mW and a static drop of 1.00% on VDD (estimates). The ``sd_`` inputs keep 5.2 ps of
  setup slack at SS within their 425 ps budget. Its 51 spare islands hold 717 cells, and
  the three fabric islands carry three flops each.

The port timing of release 1.2 (``make timing-table BUILD_DIR=build/ready/layout``):

.. include:: port_timing_1.2.rst

The port timing of release 2.3 (``make timing-table BUILD_DIR=build/ready_fast/layout``):

.. include:: port_timing_2.3.rst

Hand-off views
==============

``make views`` builds every view from the final database into ``build/layout/views/``,
and ``make gds`` the merged layout in ``build/layout/final.gds``. The LEF and the two
Liberty models are also committed in ``views/``, and sign-off fails when they differ from
the views just built.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``final.gds``
     - Full layout, with the standard cells merged in. The SRAM macros are abstracts
       without layout, as the kit supplies them.
   * - ``ldpc_decoder.lef``
     - Abstract with the outline, the signal pins, the M9 supply pins and obstructions
       on M1 to M9, which leave the reserved M7 stripes open
   * - ``ldpc_decoder.slow.lib``, ``ldpc_decoder.fast.lib``
     - Timing models at SS (0.63 V, 100 C) and FF, each written in a session of its own
       corner
   * - ``ldpc_decoder.v``
     - Netlist of the final layout, with the scan chains stitched
   * - ``ldpc_decoder.slow.spef``, ``ldpc_decoder.fast.spef``
     - Parasitics extracted from the final layout. The kit has one set of extraction
       rules, so both files hold the same parasitics.
   * - ``ldpc_decoder.MODE.CORNER.sdc``
     - Constraints of mode func or shift at corner slow or fast, standing alone

The project's constraints count the port delays from the mean clock arrival at the
domain's registers through a helper of the sign-off installation. The hand-off SDC has
those arrivals resolved into plain numbers for its corner, so it needs nothing else.
Because the arrivals differ between corners, there is one file for each mode and corner.
``make views-check`` times each of them against the project's constraints in a fresh
session on the hand-off netlist and SPEF, and every port's setup and hold slack and the
worst of each must agree within 0.1 ps.

The same target reads the LEF against the DEF (every pin's layer, shape and edge, and the
obstructions against the reserved M7 stripes) and times each Liberty model, as the one
cell of a wrapper, against the block's own timing of its ports.

Outline and pins
================

.. include:: outline.rst

Pins lie on the die edge on M6 (west), M5 (north and south) and M4 (east). The
soft-data pins face the flash channel datapath and the decoded-output pins face the host
buffer. The table gives each group's span along its edge (``make pin-table``), and
``pins.csv`` lists every pin's layer and centre.

.. include:: pin_groups.rst

.. csv-table:: Signal pins
   :file: pins.csv
   :header-rows: 1
   :widths: 22 14 12 12 20 20

Routing over the block
======================

The block routes signals on M1 to M7 and its power straps on M8 and M9. A third of the M7 tracks over the whole outline are kept free by routing blockages in
stripes of 16 tracks, and the top level can route its flash-channel buses over the block
on them. The LEF obstructs every other part of M1 to M9, so no other top-level signal may
cross the block.

Power connection
================

The supply pins are the block's M9 straps, given in the outline above. Each free M7
window between two reserved stripes holds one VDD and one VSS strap 0.5 um wide and 1 um
apart, so each net has a strap every 3.072 um. The top-level grid must continue the
straps over the block on M9 at the same positions and connect to every pin shape along
its length. Inside the block, an M8 strap along the middle of every row joins each M9
strap of its net that it crosses, and via stacks carry the supply from M9 down to the M1
and M2 rails and, with four or five cuts a layer, to the M4 power pins of the macros. The
block's M8 straps are not pins.

The block's static IR drop is analysed with every M9 pin shape held at the supply, so the
drop in the top-level grid up to the pins adds to it. The chip budget must leave the
specification's 3% of 0.63 V per rail for the block itself. Sign-off measured 0.78% on
VDD (5.47 mV) and 0.72% on VSS (5.03 mV) (run signoff_4).

============================  ========  ===============  ==========================
Source                        Count     Each, counted    Total
============================  ========  ===============  ==========================
64x64 register-file macros    8         7.34 mW          58.7 mW
256x128 SRAM macros           2         5.99 mW          12.0 mW
standard cells and clock                                 24.3 mW
============================  ========  ===============  ==========================

The power, 95.0 mW in all (run signoff_4), is taken at the workload's activity from the
testbench's workload run on the final netlist. The macro figures are the kit's Liberty
internal power at that activity plus the specification's estimates of 1.5 mW and 3 mW a
macro, which sign-off adds. Both are estimates, since the kit's memory views are not
characterized, and the IR drop rests on them.

Clocks
======

==========  ===========  =====================================================
Port        Period       Notes
==========  ===========  =====================================================
core_clk    943 ps       1.06 GHz, setup uncertainty 30 ps, hold 8 ps
fab_clk     2.5 ns       400 MHz, asynchronous to core_clk
==========  ===========  =====================================================

core_clk enters at the south edge and fab_clk at the north edge. Sign-off measured a mean
insertion delay of 232 ps for core_clk and 100 ps for fab_clk at SS, and 138 ps and 59 ps
at FF, with 24.4 ps of clock skew and 7.7 ps of skew between the registers on port
paths (run signoff_4). In mode shift both clocks run at 10 ns (100 MHz).

Port budgets
============

Every port is driven by a BUFx4_ASAP7_75t_L and loaded with 5 fF in the constraints. The
budgets are set against the mean clock arrival at the domain's registers. An input may
arrive up to 425 ps after that arrival on ``sd_`` and ``dec_`` and 1.25 ns on ``ahb_``, an
output must be valid as long before the next arrival, and the minimum delays are 0 ps. In
mode shift every port of a domain has 2.5 ns both ways. Counted from the clock edge at the
pin, 943 - 425 - 30 ps leaves 488 ps inside the block, from which a ``dec_`` output loses
the insertion delay. The top level must therefore balance its clock to the block's
insertion delay, which the Liberty models carry on their clock pins.

The first table gives each clock's early and late arrival at the register nearest its
mean (``make timing-table``, from the hand-off SDC of mode func). The second gives the
port delays with that arrival added, as the hand-off SDC states them against the clock edge at
the pin, and the worst slack of each group of ports there (layout of run signoff_4).

.. include:: port_timing.rst

Resets
======

core_rst_n and fab_rst_n are active low, each asserted in step with its own clock and
released by a synchronizer inside the block. Each must be held low for at least 4 cycles
of its own clock, with both clocks running. After the reset input rises, the domain leaves
reset at the second rising edge of its clock. sd_ready rises at the third edge and the
first beat can transfer at the fourth. sd_ready and dec_valid are 0 from the moment
core_rst_n falls, because each is gated by the core's synchronized reset.

ahb_hreadyout is 1 from the moment fab_rst_n falls, so a bus multiplexer that still
selects the block sees a zero-wait OKAY in every cycle of a fabric reset, as AMBA
AHB-Lite, section Reset, asks. ahb_hresp is 0 through the reset, except that an ERROR
already in its second cycle completes. A write whose data phase the reset cuts short is
not performed, except a LIMIT or TABLE write whose wait state had already ended. A master
may address the block again from the third rising edge of fab_clk after fab_rst_n rises
if the top releases fab_rst_n in step with fab_clk, as it asserts it, and from the fourth
otherwise. An address phase before that edge may be ignored with a zero-wait OKAY. In
releases 1.0, 1.1, 2.0, 2.1 and 2.2, ahb_hreadyout is instead 0 from the fall of fab_rst_n
until the third edge after it rises, so a fabric reset there stalls a bus whose
multiplexer still selects the block. The four outputs sd_ready, dec_valid, ahb_hreadyout
and ahb_hresp have a path from their reset pin.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - core_rst_n alone
     - Loaded and decoding codewords are lost, a codeword partly sent stops without its
       status beat, and the framing count restarts at 0. The fabric domain keeps
       running, sees the core idle and adds no count. CTRL, LIMIT and TABLE are kept, so
       with ENABLE at 1 the core decodes the next complete codeword.
   * - fab_rst_n alone
     - CTRL, the enable request and both counters clear, and LIMIT and TABLE are kept.
       The codeword in decode finishes and its output completes, and the core then
       reports idle.
   * - both
     - No codeword survives, and LIMIT and TABLE keep their last values.

The decoded-output stream has no start marker, so the host buffer's receiver should be
reset with core_rst_n. The resets may be applied alone or together, in any order. The
ldpc_decoder interface, section Resets, gives the behaviour at the ports cycle by cycle.

At power-up, both clocks run, scan_en is 0 and both resets are held low for at least 4
cycles of their own clocks, then released in any order. LIMIT and TABLE are not reset
and are undefined at power-up, so software polls STATUS until WRITABLE is 1, writes LIMIT
and all 72 TABLE entries and then sets CTRL.ENABLE.

The constraints bound each reset input to one cycle of its clock on the wire, counted
without clock latency, since the synchronizer releases it, and they leave the hold check
of the reset inputs to the reset check below. The top must meet that bound, which the
Liberty models cannot express.

Each reset must be asserted in step with its own clock: core_rst_n falls after a rising
edge of core_clk, and fab_rst_n after a rising edge of fab_clk, by the input delay that
the constraints give the reset pins (0 ps), so that a register of the top launches it.
Release is unchanged and may come at any point of the cycle, because the synchronizer
releases the domain. A reset asserted in this way reaches the four gated outputs before
the next rising edge, and the top sees sd_ready, dec_valid and ahb_hresp at 0, and
ahb_hreadyout at 1 (0 in releases 1.0, 1.1, 2.0, 2.1 and 2.2), at the first edge at which
the domain is in reset. In releases 1.2, 2.2 and 2.3 the path from the reset pin to those
outputs is held to the period less the output delay and the setup uncertainty, 378 ps (488
ps in release 1.2) for sd_ready and dec_valid and 1,220 ps for ahb_hreadyout and
ahb_hresp, at SS and FF (``make reset-output-timing``). Clock latency is not counted,
because the top launches the reset and captures the outputs with the same clock. A reset
asserted out of step leaves the transfer at the next edge open, as the ldpc_decoder
interface, section Resets, states.

==============  ==========  ============  ============  ==========
Output          Reset       SS (ps)       FF (ps)       Bound (ps)
==============  ==========  ============  ============  ==========
sd_ready        core_rst_n  263.3         144.8         378
dec_valid       core_rst_n  270.1         145.8         378
ahb_hreadyout   fab_rst_n   399.9         193.3         1,220
ahb_hresp       fab_rst_n   534.1         265.4         1,220
==============  ==========  ============  ============  ==========

The figures are release 2.2's (run reset_output), with an input delay of 0 ps. Release
2.1 reads 308.1 and 332.5 ps at SS on sd_ready and dec_valid, within the same bounds.
Release 1.2 reads 301.7 and 293.8 ps against 488 ps (run ready_signoff_1), and release
2.3 259.8 and 261.5 ps against 378 ps (run ready_fast_signoff_1).

The same check times the assertion's early side. With the reset launched at the
constraints' input delay from the mean clock arrival, every hold check that it reaches
is met: in release 2.2 the worst is +21.5 ps at FF, at the second flop of the core
synchronizer, and +69.1 ps at a register outside the synchronizers (run reset_output).
Release 1.2 reads +24.5 ps and release 2.3 +18.6 ps, each at the second flop of a
synchronizer. No register of these layouts takes an asserted reset at the edge that
launched it. The layouts of releases 1.0, 1.1, 2.0 and 2.1 were not laid out again, and
their early side is not timed.

Scan
====

The block has 40 scan chains on scan_in[39:0] and scan_out[39:0], each held to the
specification's 800 flops at most. Chains 0 to 37 hold core-domain flops and shift on
core_clk, and chains 38 and 39 hold fabric-domain flops and shift on fab_clk. In the
final layout the core chains hold 469 or 470 flops and the fabric chains 422 and 423
(run signoff_4). Some chains invert from scan_in to scan_out, because the scan flops have
only an inverting output. ``make scan-flush`` lists each chain's domain, length and
polarity in ``build/sim/chains.txt`` and flushes every chain in gate-level simulation.

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - Mode
     - scan_en
     - Clocks
     - Other settings
   * - func
     - 0
     - 943 ps and 2.5 ns
     - scan_in and scan_out are not timed. There is no separate capture mode, and
       capture at the functional clocks is covered by this mode.
   * - shift
     - 1
     - both 10 ns
     - core_rst_n and fab_rst_n held at 1, every port at a 2.5 ns budget in its domain

scan_en is also the test enable of every clock gate, so the gated clocks run during
shift. In functional use scan_en must be 0, and scan_in is ignored.

What the views do not model
===========================

- The SRAM macros have typical-only timing views with a 218 ps read, so the block's
  constraints derate their delays by 10%, and the paths through them in every view are
  estimates.
- The delay arcs of the Liberty models carry no OCV derate, while their setup and hold
  arcs include the block's own. Derate the block's instance as a cell at the top (5%
  early and late, as inside the block). Timed so, the models match the block's own timing
  of every port within 1 ps on the optimistic side, and they are up to 5.6 ps
  pessimistic at SS and 3.1 ps at FF (``make views-check`` on the layout of run
  signoff_4). Release 1.1's models are up to 9.5 ps pessimistic at SS and 2.9 ps at FF
  (run record eco_views_1).
- The models are written from the layout's constraints, with scan_en free and the scan
  ports timed, and they leave out path exceptions with -through or -to. At the top, set
  scan_en by case analysis as the mode requires, and leave the scan ports untimed in
  mode func.
- The reset inputs' one-cycle bound is not in the models, as described above.
- Release 1.0's hand-off SPEF comes from the layout flow's extraction, and sign-off
  extracts on its own. Release 1.1's SPEF is OpenROAD's extraction of the final DEF and
  equals sign-off's, so its views give sign-off's slacks (run record eco_views_1). On the
  layout of run signoff_4 the hand-off views gave 8.3 ps less setup slack at
  SS and 1.2 ps more hold slack at FF than sign-off. On the earlier two-unit layout of
  run signoff_2 the same session with sign-off's SPEF gave sign-off's figures of mode
  func at both corners to 0.01 ps, so the parasitics were the whole difference there.
  Keep 2 ps of hold margin on the block's port paths at the top.
- The kit's clock gates pass no rising edge in the timer while their enable or test
  enable is held at 1, so with the kit's sequential Liberty the gated registers have no
  clock in mode shift. The view checks read copies of those libraries with the gates'
  clock arcs made unconditional, and the top should do the same.
- Power and IR drop rest on the macro power estimates and the workload's activity.

ECO on the released database
============================

The released database, its RTL, constraints and flow scripts stay as they are, and an
ECO never rebuilds the layout from synthesis. An ECO is a script that reads the released
database, makes its edits or repairs, routes them incrementally and writes a new database
in a build folder of its own, from which the views are built again.

An RTL or test change lives as a patch in ``eco/``. Make applies it to a copy of the
sources in the ECO's build folder, synthesizes the copy there, and the script carries the
changed logic into the database, so the released sources keep building the released
block.

The ECO has its own sign-off configuration, which includes the same locked limits and
adds a [frozen] table with the released database as its start. That table names what
the ECO may not change (the ports, pins and outline always, and the base layers for a
metal-only change), and every cell that the ECO adds or removes is listed with its
reason. The ECO's own make targets build its database and views and run its sign-off,
beside the release's targets.
