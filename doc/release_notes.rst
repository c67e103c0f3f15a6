===========================
ldpc_decoder release notes
===========================

Release 2.3
===========

Release 2.3 has release 2.2's function with two column units at 833 ps, its spare
islands, and the AHB port ready with OKAY through a fabric reset, as AMBA AHB-Lite,
section Reset, asks (design review, rows H1 to H7). It is laid out again from its own
synthesis in release 2.0's outline and pins, and it takes release 2.2's place in a chip,
with its own views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Configuration
     - Release 2.1's copy of the sources with ``ready/rtl.patch`` and ``ready/tb.patch``,
       synthesized at 833 ps and laid out by release 2.2's stages. 1,152 core cycles an
       iteration, 959.6 ns
   * - Spare cells
     - 51 islands, 717 cells, 96 core and 9 fabric spare flops: the fabric register
       region holds three islands, which carry three flops each
   * - Outline and pins
     - Release 2.0's die, core, floorplan and pin shapes, as in releases 2.1 and 2.2
   * - Reset
     - The reset-to-output paths are bounded in layout, and ``make reset-output-timing``
       times both sides of each reset at SS and FF
   * - Sign-off
     - SIGNOFF PASS of ``signoff/ldpc_decoder_ready_fast.toml`` in run
       ready_fast_signoff_1, 31 checks with the record compared and three faults planted,
       with the project's own checks passing on the same layout. The steps of ``make
       signoff`` passed again from a clean checkout (run clean_signoff_1). Not yet run
       with ``--release``, so not released
   * - Committed views
     - ``views/2.3/ldpc_decoder.lef``, ``views/2.3/ldpc_decoder.slow.lib`` and
       ``views/2.3/ldpc_decoder.fast.lib``, checked by its sign-off
   * - Built views
     - ``make views BUILD_DIR=build/ready_fast/layout``, into
       ``build/ready_fast/layout/views/``
   * - Sources that sign it off
     - Release 2.2's, with ``ready/`` and ``ready_fast/design.json``

Known limits of release 2.3, beside those of release 2.2 that its function keeps:

- The setup margin at SS is 5.2 ps, on the ``sd_last`` input into the loader's beat
  registers, against 13.7 ps in release 2.2. Worst hold at FF is +5.3 ps, in the
  decision store's shift registers.
- The clock tree and placement are new, so a top closed against release 2.2 must be timed
  again with release 2.3's views, and a metal-only change uses release 2.3's islands.
- A master must not address the block before the third rising edge of fab_clk after
  fab_rst_n rises (the fourth, for a release out of step), and a LIMIT or TABLE write in
  the first address phase taken gets ERROR (interface, section Resets).
- Sign-off's DRC ran on its default draw only.

Release 1.2
===========

Release 1.2 has release 1.1's function with one column unit at 943 ps and the AHB port
ready with OKAY through a fabric reset, as AMBA AHB-Lite, section Reset, asks (design
review, rows H1 to H7). It is laid out again from its own synthesis in release 1.0's
outline and pins, and it takes release 1.1's place in a chip, with its own views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Configuration
     - Release 1.1's copy of the sources with ``ready/rtl.patch`` and ``ready/tb.patch``,
       synthesized and laid out at 943 ps. 2,304 core cycles an iteration
   * - Outline and pins
     - Release 1.0's die (205.956 x 147.690 um) and core, the pins placed from release
       1.1's hand-off LEF. The rows below the channel pair are kept free, as in release 2.0
   * - Reset
     - The reset-to-output paths are bounded in layout, and ``make reset-output-timing``
       times both sides of each reset at SS and FF
   * - Sign-off
     - SIGNOFF PASS of ``signoff/ldpc_decoder_ready.toml`` with ``--record`` in run
       ready_signoff_1, three faults planted, with the project's own checks passing on the
       same layout. The steps of ``make signoff`` passed again from a clean checkout (run
       clean_signoff_1). Not yet run with ``--release``, so not released
   * - Committed views
     - ``views/1.2/ldpc_decoder.lef``, ``views/1.2/ldpc_decoder.slow.lib`` and
       ``views/1.2/ldpc_decoder.fast.lib``, checked by its sign-off
   * - Built views
     - ``make views BUILD_DIR=build/ready/layout``, into ``build/ready/layout/views/``
   * - Sources that sign it off
     - Release 1.1's, with ``ready/``, ``flow/ready_settings.tcl``,
       ``flow/reset_bounds.tcl`` and ``flow/release_views.tcl``

Known limits of release 1.2, beside those of release 1.1 that its function keeps:

- Worst hold at FF is +3.2 ps in mode shift and +4.2 ps in mode func, and the setup
  margin at SS is 51.8 ps.
- The clock tree and placement are new, so a top closed against release 1.1 must be timed
  again with release 1.2's views.
- A master must not address the block before the third rising edge of fab_clk after
  fab_rst_n rises (the fourth, for a release out of step), and a LIMIT or TABLE write in
  the first address phase taken gets ERROR (interface, section Resets). The bench
  releases the reset in step only.
- Sign-off's DRC ran on its default draw only.

Release 2.2
===========

Release 2.2 is release 2.1 laid out again with 50 islands of spare cells, so that a bug
found after its masks are made can be fixed in metal alone. Its function, outline, pins,
port budgets and limits are release 2.1's, at a core clock of 833 ps, and it replaces
release 2.1 in a chip. Its reset-to-output paths are timed (integration notes, section
Release 2.2).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Configuration
     - Release 2.1's sources, synthesis and constraints, laid out with a spare step after
       global placement. 1,152 core cycles an iteration, 959.6 ns
   * - Spare cells
     - 50 islands of two scan flops, ten gates and two ties, 700 cells in 88.2 um2, with
       92 core and 8 fabric spare flops, every register within 30.4 um of an island of
       its domain (run spare_signoff_1)
   * - Outline and pins
     - Release 2.0's die, core, floorplan and pin shapes, as in release 2.1. The LEF's
       outline and pins equal release 2.1's
   * - Release commit
     - 888e806. ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of it signs
       off releases 1.0, 1.1, 2.0, 2.1 and 2.2, with every fault planted (run
       release_2_2). Later commits add run records and documents, and make's check of
       release 2.2's final DEF sum
   * - Sign-off
     - SIGNOFF PASS of ``signoff/ldpc_decoder_spare.toml`` in run spare_signoff_1 and,
       with ``--release`` and 14 faults planted, in run release_2_2, with the project's
       own checks passing on the same final DEF
   * - Committed views
     - ``views/2.2/ldpc_decoder.lef``, ``views/2.2/ldpc_decoder.slow.lib`` and
       ``views/2.2/ldpc_decoder.fast.lib``, checked by its sign-off
   * - Built views
     - ``make views BUILD_DIR=build/spare/layout``, into ``build/spare/layout/views/``
   * - Sources that sign it off
     - Release 2.1's, with ``flow/spare_settings.tcl``, ``flow/spares.tcl`` and
       ``flow/spare_views.tcl`` at the release commit. Later commits move the reset bounds
       of ``flow/spare_settings.tcl`` into ``flow/reset_bounds.tcl`` and rename the views
       script ``flow/release_views.tcl``, and release 2.2 built from them keeps the final
       DEF of run release_2_2

The worst setup paths of the final layout at SS, by the units they start and end in
(``scripts/path_groups.py`` on sign-off's extraction, in a session that reads the port
delays a few ps tighter than sign-off, whose worst is the ``sd_valid`` path at
+13.7 ps):

==============  ==============  =======  ======  ============  =================================
Start           End             Slack    Stages  Vt            Worst path
==============  ==============  =======  ======  ============  =================================
``sd_valid``    u_loader        +15.9    12      LVT 10 RVT 2  into ``beat_data[45]``
g_unit[0]       g_unit[0]       +33.0    15      LVT 7 RVT 8   ``u4_deviation0[5]`` into
                                                               ``result[0][71]``
g_unit[1]       g_unit[1]       +34.4    18      LVT 15 RVT 3  ``u1_h0[2]`` into ``u2_app[73]``
g_bank[2]       g_bank[2]       +59.6    14      LVT 7 RVT 7   ``wb_data[43]`` into
                                                               ``wb_data[53]``
g_bank[1]       g_bank[1]       +64.4    14      LVT 9 RVT 5   ``wb_data[9]`` into
                                                               ``wb_data[42]``
g_bank[3]       g_bank[3]       +77.7    14      LVT 6 RVT 8   ``wb_data[41]`` into
                                                               ``wb_data[43]``
``dec_ready``   u_sequencer     +88.8    6       LVT 6         into ``statuses_held[1]``
==============  ==============  =======  ======  ============  =================================

Slacks are in ps. No path through a spare cell is among them, since no spare gate drives
a net. The reset-to-output paths read 270.1 ps on dec_valid and 263.3 ps on sd_ready at
SS, against 378 ps (run reset_output).

Known limits of release 2.2, beside those of release 2.1:

- The setup margin at SS is 13.7 ps, on the ``sd_valid`` input, against 21.9 ps in
  release 2.1. Worst hold at FF is +4.4 ps, on a scan input.
- The clock tree is new, and its arrivals at SS are up to 5.3 ps earlier than release
  2.1's.
- A spare gate taken from 25 um away costs about 60 ps at SS, so a change on a path with
  less slack must use the island beside it. The spare flops are LVT and hold at FF must be
  checked when one is taken into use.
- The metal-only procedure was tried on a copy with two inverters between two spare
  flops (run metal_trial), not on a real change.
- The early side of the reset paths is checked by the same make target since the
  release commit (runs reset_output and release_2_2). It gives +21.5 ps at FF, at the
  second synchronizer flop. The removal checks at the synchronizers' own clear pins stay
  untimed, as the constraints leave them.
- Sign-off's DRC ran on 46 draws, 325 of the die's 368 windows, with no violation (run
  spare_drc_draws). The other 43 were not drawn and not checked: 28 meet a macro, 14
  hold fill with at most 14 other cells, and window 9,15 on the north edge holds 93. Six
  more draws on the GDS of run release_2_2 (224 windows) passed and did not take window
  9,15 either.

Release 2.1
===========

Release 2.1 is the 1.2 GHz speed grade of release 2.0: release 2.0's function cycle for
cycle at every port, in release 2.0's outline with its pins, closed at a core clock of
833 ps. It replaces release 2.0 in a chip whose core clock runs at 1.2 GHz, and a top
closed against release 2.0 must be timed again with its views (integration notes,
section Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Configuration
     - Release 2.0's copy of the sources, with no RTL change, synthesized and laid out at
       833 ps. 1,152 core cycles an iteration, 959.6 ns
   * - Outline and pins
     - Release 2.0's die (220.320 x 157.950 um), core, floorplan and pin shapes, the pins
       placed from release 2.0's hand-off LEF
   * - Vt
     - No SLVT cell, 11,700 LVT cells of 83,043 (run fast_trial)
   * - Release commit
     - bfefe94. ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of it signs
       off releases 1.0, 1.1, 2.0 and 2.1, with every fault planted (run release_2_1).
       Later commits add run records, documents and release 2.2, whose flow leaves
       release 2.1's stage inputs as they were; make holds release 2.1's final DEF to
       run fast_signoff_1's content sum, and run release_2_2 signed it off again
   * - Sign-off
     - SIGNOFF PASS of ``signoff/ldpc_decoder_fast.toml`` in runs fast_signoff_1 and
       release_2_1, with the project's own checks passing on its layout
   * - Committed views
     - ``views/2.1/ldpc_decoder.lef``, ``views/2.1/ldpc_decoder.slow.lib`` and
       ``views/2.1/ldpc_decoder.fast.lib``, checked by its sign-off
   * - Built views
     - ``make views BUILD_DIR=build/fast/layout``, into ``build/fast/layout/views/``
   * - Sources that sign it off
     - ``fast/design.json``, ``fast/tb.patch``, ``constraints/func_fast.sdc`` (generated
       from ``constraints/func.sdc``) and ``flow/fast_settings.tcl`` at the release
       commit, beside release 2.0's

The worst setup paths of the final layout at SS, by the units they start and end in
(``scripts/path_groups.py`` on sign-off's extraction, in a session that reads the port
delays a few ps tighter than sign-off, whose worst is the ``sd_valid`` path at
+21.9 ps):

==============  ==============  =======  ======  ============  =================================
Start           End             Slack    Stages  Vt            Worst path
==============  ==============  =======  ======  ============  =================================
``sd_valid``    u_loader        +17.3    10      LVT 7 RVT 3   into ``beat_data[68]``
g_unit[1]       g_unit[1]       +33.0    18      LVT 18        ``u1_h0[2]`` into ``u2_app[58]``
g_unit[0]       g_unit[0]       +35.7    16      LVT 14 RVT 2  ``u4_deviation0[1]`` into
                                                               ``result[0][62]``
g_bank[1]       g_bank[1]       +47.7    13      LVT 7 RVT 6   ``wb_data[5]`` into
                                                               ``wb_data[43]``
g_bank[2]       g_bank[2]       +50.8    15      LVT 11 RVT 4  ``wb_data[21]`` into
                                                               ``wb_data[46]``
g_bank[3]       g_bank[3]       +57.2    12      LVT 8 RVT 4   ``merge_hit`` into
                                                               ``wb_data[45]``
``dec_ready``   u_output        +76.8    8       LVT 6 RVT 2   into ``dec_last``
==============  ==============  =======  ======  ============  =================================

Slacks are in ps. The sequencer's schedule address, release 2.0's worst path at 833 ps,
now has +91.1 ps.

Known limits of release 2.1, beside those of release 2.0:

- Worst hold at FF is +3.5 ps, inside the decision store, and the setup margin at SS
  is 21.9 ps, on the ``sd_valid`` input.
- The clock tree is new, and its arrivals are 6 to 10 ps earlier than release 2.0's.
- The bounded Vt swap never ran on this layout, because no setup repair left a path
  failing. It was run only on a test database with a tighter clock.
- Power is 118.6 mW and the static drop 1.00% on VDD, both on the macro power
  estimates scaled to 1.2 GHz.
- The reset-to-output paths of ``sd_ready``, ``dec_valid``, ``ahb_hreadyout`` and
  ``ahb_hresp`` are not timed (design review, row F15).
- Sign-off's DRC ran on 60 draws, 338 of the die's 368 windows, with no violation (runs
  fast_drc_draws and drc_draws_40). The other 30 were not drawn and not checked: 18 meet a
  macro, and the rest hold fill with at most 10 other cells.
- ``fast/tb.patch`` changes one check of release 2.0's bench beside adding cases
  (design review, row F18).

Release 2.0
===========

Release 2.0 is a derivative of release 1.1 with two column units, so an iteration takes
1,152 core cycles, the throughput that the requirements plan. Its function, ports, pin
order, clocks, modes, register map and scan ports are release 1.1's. It is laid out from
its own synthesis in an outline of its own, so it is a different macro from release 1.x
under the same cell name, and a chip takes one or the other (integration notes, section
Release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Configuration
     - Two column units (``dual/rtl.patch`` sets ``COLUMN_UNITS`` = 2 on the copy of
       release 1.1's sources in ``build/dual/src``), 1,152 core cycles an iteration
   * - Outline
     - Die 220.320 x 157.950 um (34,800 um2), core 218.160 x 155.790 um, frozen at the
       derivative's first floorplan at 46%
   * - Floorplan
     - The bank band of run signoff_2 with the rows below the channel pair kept free,
       chosen at global route from five layouts (run dual_floorplan)
   * - Release commit
     - ef94b73. ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of it signs
       off releases 1.0, 1.1 and 2.0, with every fault planted (run release_2_0). Later
       commits add only run records and documents
   * - Sign-off
     - SIGNOFF PASS of ``signoff/ldpc_decoder_dual.toml`` in runs dual_signoff_1 and
       release_2_0, with the project's own checks passing on its layout
   * - Committed views
     - ``views/2.0/ldpc_decoder.lef``, ``views/2.0/ldpc_decoder.slow.lib`` and
       ``views/2.0/ldpc_decoder.fast.lib``, checked by its sign-off
   * - Built views
     - ``make views BUILD_DIR=build/dual/layout``, into ``build/dual/layout/views/``. The
       SPEF is extracted from the final DEF as sign-off extracts it
   * - Sources that sign it off
     - ``dual/rtl.patch``, ``dual/design.json``, ``eco/rtl.patch`` and ``eco/tb.patch``
       at the release commit. The locked files hold rtl/, tb/ and the limits, not these
       (design review, row D6)

Known limits of release 2.0, beside those of release 1.1:

- Both column units sit below the bank band, and the rows below the channel pair (5% of
  the core) are kept free so that the units stay east of the channel macros (run
  dual_floorplan).
- The port register skew is 14.7 ps (release 1.1: 8.2 ps), and worst hold at FF is
  +5.2 ps (run dual_signoff_1).
- Power is 104.9 mW and the static IR drop 0.88% on VDD, both on the macro power
  estimates.
- Sign-off's DRC ran on four draws, 194 of the die's 368 windows, with no violation (run
  dual_drc_draws). Later draws on the released layout brought it to 40 draws and 324
  windows, with no violation; the other 44 were not checked (runs dual_drc_all and
  drc_draws_40).
- ``make dual-proofs`` fails on the word register's schedule and the channel word, which
  hold for one unit only. Survivor 96 of release 1.0 is visible at two units and caught
  by the workload run there. Mutant draws with seeds 2 to 4 left survivors 7, 8, 11 and
  110 unanswered (run dual_bench).
- At the release commit, the ECO's changed-register step also requires the equivalence
  checker's diagnosis to list every differing point, and the diagnosis can list fewer
  (129 of 163 in every run of clean_signoff_1, all 163 in run release_1_1), which stops
  ``make signoff`` at release 1.1. From commit 34dff22 the step takes the registers from
  the checker's verdict, which lists all 163.
- The locked files do not hold the patches and design files that make release 2.0, and
  its outline is held by the project's layout targets check, not by a locked limit
  (design review, rows D6 and D7).

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, the sampled event counters: SAMPLE, DONE_SAMPLE
and FAIL_SAMPLE at 0x018, 0x01C and 0x020 (interface, section Samples). It is built by an
ECO on release 1.0's routed database, so the pins, outline, power grid, macros and clock
tree's cells are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Change
     - ``eco/rtl.patch`` (register block only) and ``eco/tb.patch``, applied by make to a
       copy in ``build/eco/src``. 163 registers change, 65 of them new. 1,172 cells added,
       844 removed, none moved or resized among release 1.0's cells
   * - Release commit
     - 7df547c. ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of it signs
       off release 1.0 and then the ECO, with every fault planted (run release_1_1).
       Later commits add run records, documents, proofs and the reset bench, and the
       Makefile targets ``proofs`` and ``reset-bench``, none of which sign-off reads
   * - Sign-off
     - SIGNOFF PASS of ``signoff/ldpc_decoder_eco.toml`` in runs eco_signoff_1 and
       release_1_1, with the frozen check against release 1.0's routed layout and the
       ECO's targets met. The project's own checks pass on the ECO layout
   * - Committed views
     - ``views/1.1/ldpc_decoder.lef``, ``views/1.1/ldpc_decoder.slow.lib`` and
       ``views/1.1/ldpc_decoder.fast.lib``, checked by the ECO's sign-off
   * - Built views
     - ``make views BUILD_DIR=build/eco/layout``, into ``build/eco/layout/views/``. The
       SPEF is extracted by OpenROAD from the final DEF and equals sign-off's, and the
       Liberty models are written on it (run record eco_views_1)

Known limits of release 1.1, beside those of release 1.0:

- Release 1.0's hand-off SPEF, from the layout flow's own extraction, holds about 12%
  more wire capacitance than sign-off's. Release 1.0's views stay as released, and the
  views of release 1.1 replace them.
- The setup slack of the ``ahb_`` inputs at SS is 49.5 ps under the hand-off constraints
  (release 1.0: 248.8 ps on its own SPEF), because the read path decodes the new
  addresses.
- A read of a sample register right behind the SAMPLE write returns the previous sample,
  as the read rule requires, so software must put one transfer between them.
- The fabric clock's latency spreads 12 ps more than in release 1.0, and worst hold at FF
  is +2.7 ps (release 1.0: +3.9 ps).
- Sign-off's DRC samples 63 windows a run. Over 31 draws on the ECO layout it took all 32
  windows where the ECO changed a shape, with no violation (run record eco_drc_draws).
- Mutants drawn with seeds 2, 3 and 4 left eight survivors in release 1.0's logic and
  none in the new logic. The vectors run now also decodes the case ``deviations``, which
  catches one of them. Four are proved to change no output, two to add only writes that
  no decoding column reads, and one changes the done count only inside the window that
  the interface leaves open around a fabric reset (specification, section Survivors of
  other draws).
- Release 1.0's survivor 96 and its twin are proved invisible to the column unit, and the
  unsorted branch of ``column_unit.sv`` line 265 unreachable after reset, by ``make
  proofs`` for the one-unit build (specification, section Unreached logic of release
  1.0).

Release 1.0
===========

Release 1.0 is the first hand-off of ldpc_decoder to chip integration. Its layout is built
from commit 4499fc4, and the release commit a85f347 adds only the records and documents
of that layout's sign-off. Later commits change only documents and run records.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Configuration
     - One column unit (``COLUMN_UNITS`` = 1 in ``ldpc_pkg``), 2,304 core cycles an
       iteration, K_MISSING = 1
   * - Clocks
     - core_clk 943 ps (1.06 GHz), fab_clk 2.5 ns, scan shift 10 ns
   * - Outline
     - Die 205.956 x 147.690 um (30,418 um2), core 203.796 x 145.530 um
   * - Sign-off
     - SIGNOFF PASS in run signoff_4 (``make signoff SIGNOFF_FLAGS=--record`` from a
       clean checkout), with the project's own checks passing on the same layout, and
       SIGNOFF PASS in run release_1 (``signoff run signoff/ldpc_decoder.toml
       --release`` from a clean checkout of the release commit)
   * - Committed views
     - ``views/ldpc_decoder.lef``, ``views/ldpc_decoder.slow.lib`` and
       ``views/ldpc_decoder.fast.lib``, which sign-off compares with the views built from
       the final layout
   * - Built views
     - ``make views`` writes the GDS (``build/layout/final.gds``) and, in
       ``build/layout/views/``, the LEF, both Liberty models, the netlist, the SPEF at
       both corners and the stand-alone SDC of each mode and corner

The integration notes describe the views, pins, power connection, clocks, resets, scan
and the ECO procedure. The specification's figures and the README's table of targets
name the run that measured them.

Known limits
============

- The SRAM macros have typical-only timing views. Paths through them are timed with a 10%
  derate and are estimates, at every corner.
- The macros' power is the kit's Liberty internal power plus the specification's estimates
  of 1.5 mW and 3 mW a macro. Power (95.0 mW) and the static IR drop (0.78% on VDD, 0.72%
  on VSS) rest on those estimates and on the testbench's workload.
- The IR analysis holds every M9 strap at the supply, so the drop in the top's grid adds
  to the block's, and the M8 straps carry no current in it.
- The DRC deck runs on a sample of 63 of the die's 315 windows, and 67,586 markers in rules
  that stock blocks also break are not judged.
- The cell count, 58,888 after synthesis, is 18% over the requirements' estimate of about
  50,000 cells. The estimate, not the design, is taken as wrong (specification, section
  Sizing).
- One control mutant survives the testbench: the channel word register's load flag
  inverted, which loads the word in every cycle that does not follow a fetch. The word
  is read two cycles after its fetch at the earliest, so the ports cannot show the
  difference. This was reasoned, not proved, at release 1.0 (proved with release 1.1).
- The outgoing sums of the column unit and the missing element of the extra column never
  saturate at 31 in a test vector, so those branches are not covered.
- The network region's congestion, 0.93% of its tiles above 90% of capacity, is close to
  the limit of 1%.
- The hand-off SPEF comes from the layout flow's extraction and gives 1.2 ps more hold
  slack at FF than sign-off's extraction. The integration notes ask for 2 ps of hold
  margin on the block's port paths.
