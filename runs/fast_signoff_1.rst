====================================
Release 2.1 sign-off: fast_signoff_1
====================================

Run fast_signoff_1 is ``make signoff-layout BUILD_DIR=build/fast/layout
SIGNOFF_FLAGS=--record`` at commit d8910d7, on the layout of run fast_trial's trial 3
(flow of commit 728b77b). The bench patch of run fast_bench left the netlist unchanged,
so no stage ran again. It wrote release 2.1's 18 figures to ``runs/signoff.csv``::

  SIGNOFF PASS ldpc_decoder_fast: 30 passed; not applicable: frozen, antenna, levels, record
  figures: bench_iteration_cycles=1152 bench_column_units=2 synth_cells=74983 die_area_um2=34800
    cell_area_um2=13311 power_mw=118.62 period_ns=0.833 setup_slack_ns=0.021927
    hold_slack_ns=0.003534 iteration_ns=959.62

The project's own checks passed on the layout::

  congestion, network region: 1827 of 238458 tiles on M2 to M7 above 90% of capacity (0.77%), 0 over capacity
  BENCH PASS: 40 chains, longest 522 flops, 64 pattern bits each
  BENCH PASS: control outputs known through 140 core and 50 fabric cycles after reset
  SLVT cells: 0 of 83043 (0.00%), limit 32%
  PASS layout targets
  337 signal pins match
  doc/port_timing_2.1.rst matches the views
  slow model: 666 figures, the largest difference 14.6256 ps (at most 1.0 ps above and 25.0 ps below)

Every stage's database has no SLVT cell (``make stage-vt-shares``), and every hand-off
clock period equals the limits'.

==============================  =====================  =====================
Figure                          Release 2.0            Release 2.1
==============================  =====================  =====================
core clock                      943 ps                 833 ps
setup, func SS / TT / FF        +37.2 / +194.1 /       +21.9 / +126.9 /
                                +264.7 ps              +183.2 ps
hold, FF / TT / SS              +5.2 / +17.8 /         +3.5 / +16.6 /
                                +32.0 ps               +29.6 ps
setup, shift SS                 +6.65 ns               +6.65 ns
clock skew / port reg. skew     26.2 / 14.7 ps         19.2 / 8.4 ps
core_clk insertion, SS          234 ps                 228 ps
power / IR drop VDD             104.9 mW / 0.88%       118.6 mW / 1.00%
cells synthesized               74,091                 74,983
cell area, utilization          13,251 um2, 53.3%      13,311 um2, 52.9%
LVT / SLVT cells                7,133 / 0              11,700 / 0
==============================  =====================  =====================

The worst setup path is the ``sd_valid`` input into the loader's beat registers, and the
worst hold path lies inside the decision store.

An earlier full run at commit a57a6a5 (before the bench patch and with the views not
yet committed) was not signed off: the bench, coverage, mutants and gate-level runs failed
on test=reset_sweep (design review, row F18), the rtl check's reader was killed for
memory on a machine shared with three other jobs, and the rebuilt check found no
committed views. Its layout figures are those above.

Not run here: the release-only faults, which the release run plants. The faults
slvt_over_cap and moved_pin were run by hand on a copy of the final database and DEF, and
each turned the layout targets check from pass to fail (``SLVT share 33.33% is over the
specification's 32%``, ``doc/pins_2.0.csv does not match the layout``).
