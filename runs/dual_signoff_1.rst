===============================================
Release 2.0 layout and sign-off: dual_signoff_1
===============================================

The derivative was synthesized, laid out to GDS by release 1.0's stages with the
settings of flow/dual_settings.tcl (make ``build/dual/layout/final.gds``), given its
views, and signed off with ``signoff run signoff/ldpc_decoder_dual.toml -D
layout=build/dual/layout --record``, from the sources of commit 8998ec5 (the views and
pin tables of commit 67837ed were built from this layout). The final DEF has the SHA-256
sum f054fcbd.... Sign-off ran for 35 minutes on a machine shared with other jobs and
gave::

  SIGNOFF PASS ldpc_decoder_dual: 30 passed; not applicable: frozen, antenna, levels, record

The record check wrote the figures to runs/signoff.csv. A release run also plants the
faults of the configuration, which this run did not.

The routed layout met setup, hold, slew and capacitance in the layout flow's own
extraction (+33.6 ps setup, +5.4 ps hold), so the ECO repair stage changed nothing::

  eco: no change: the routed layout meets setup, slew and capacitance, and hold by 3 ps

The router left no violation.

Figures
=======

Release 1.1's figures are those of run release_1_1.

================================  ==================  ==================
Figure (sign-off)                 release 1.1         release 2.0
================================  ==================  ==================
iteration_cycles                  2,304               1,152
setup, func SS (ps)               +43.7               +37.2
setup, func TT / FF (ps)          +183.5 / +251.9     +194.1 / +264.7
setup, shift SS (ns)              +6.30               +6.65
hold, FF, both modes (ps)         +2.72               +5.18
hold, SS (ps)                     +29.5               +32.0
clock skew (ps)                   27.4                26.2
port register skew (ps)           8.2                 14.7
insertion delay, core_clk SS      232 ps              234 ps
power (estimate)                  95.0 mW             104.9 mW
IR drop VDD (estimate)            0.78%               0.88%
placed cells                      68,222              82,404
cell area / utilization           11,232 um2 / 54.1%  13,251 um2 / 53.3%
die                               30,418 um2          34,800 um2
================================  ==================  ==================

The mutants check drew 30 mutants, and 28 were caught (93.3%, all control mutants
caught), with two survivors: bit 35 of the crossbar's merge select (``check_crossbar.sv``
line 68) and bit 4 of the output formatter's reservation count
(``output_formatter.sv`` line 176). Both are worked through in run dual_bench. The
equivalence check proved every compare point but 111 bank write-back data bits, which
rest on 20,000 random cycles, as in release 1.x.

Own checks
==========

The project's own checks passed on the same layout::

  network region: 5922 instances, (58.1 6.6) to (209.3 103.8) um
  congestion, whole core: 4140 of 549435 tiles on M2 to M7 above 90% of capacity (0.75%), 0 over capacity
  congestion, network region: 1695 of 239023 tiles on M2 to M7 above 90% of capacity (0.71%), 0 over capacity
  BENCH PASS: 40 chains, longest 522 flops, 64 pattern bits each
  BENCH PASS: control outputs known through 140 core and 50 fabric cycles after reset
  SLVT cells: 0 of 82404 (0.00%), limit 32%
  die: 220.320 x 157.950 um, 34800 um2
  M7 tracks reserved: 1139 (33.08%), of which 0 carry shapes
  PASS layout targets
  PASS floorplan
  PASS placement

The new outline check of the layout targets was run once with a settings file that gave
another frozen core height, on the same database, and failed::

  FAIL core 218.160 x 155.790 um is not the frozen outline of 218.160 x 150.000 um

The derivative's equivalence of the stitched netlist against the two-unit copy of the
RTL (``make equiv DERIVATIVE=dual``) ended EQUIVALENT.

What failed or went unchecked
=============================

A first start of this sign-off was stopped: the outline check's failing trial was first
run through make, whose stage rules rebuilt the layout with the wrong outline under the
running sign-off. The layout was rebuilt from the committed settings, gave the same views
as before, and the sign-off was started again.

The DRC deck ran on 74 of the die's 368 windows. Three further draws are in run
dual_drc_draws. The SRAM paths rest on typical-only views, and power and IR drop on the
macro power estimates.
