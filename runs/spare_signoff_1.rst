======================================
Release 2.2 sign-off: spare_signoff_1
======================================

Run spare_signoff_1 is the layout of run spare_trial's trial 2 (flow of commit 927557a)
signed off by ``signoff run signoff/ldpc_decoder_spare.toml -D layout=build/spare/layout
--record``, followed by the project's own checks of ``make signoff-layout``, run by hand
beside it. It wrote release 2.2's 18 figures to ``runs/signoff.csv``::

  SIGNOFF PASS ldpc_decoder_spare: 30 passed; not applicable: frozen, antenna, levels, record
  figures: bench_iteration_cycles=1152 bench_column_units=2 synth_cells=74983 die_area_um2=34800
    cell_area_um2=13445 power_mw=119.47 period_ns=0.833 setup_slack_ns=0.013713
    hold_slack_ns=0.004417 iteration_ns=959.62

The run's hand-off Liberty carried reset-to-output arcs, because the view script read
the layout's own bounds on the reset paths, and the model check failed on the four gated
outputs (``slow model: dec_valid setup: 163.958 against 390.668 ps``). The views are now
written from the constraints as released (``flow/spare_views.tcl``, commit cc65387), the
model check reads 15.5 ps at most, and the rebuilt and lock checks passed again on the
committed views. The layout did not change. The project's own checks then passed::

  congestion, network region: 1788 of 236928 tiles on M2 to M7 above 90% of capacity (0.75%), 0 over capacity
  BENCH PASS: 40 chains, longest 525 flops, 64 pattern bits each
  BENCH PASS: control outputs known through 140 core and 50 fabric cycles after reset
  SLVT cells: 0 of 84198 (0.00%), limit 32%
  utilization: 53.3% (cells 13445 um2, macros 4682 um2, core 218.2 x 155.8 um)
  PASS layout targets
  337 signal pins match
  doc/port_timing_2.2.rst matches the views
  slow model: 666 figures, the largest difference 15.4698 ps (at most 1.0 ps above and 25.0 ps below)
  islands 50 (core 46, fab 4), spare cells 700, spare gates 500, spare flops core 92 fab 8, spare cell area 88.21 um2
  core: largest distance to an island 30.4 um ... 0 of 19827 registers over 35 um
  fab: largest distance to an island 26.4 um ... 0 of 912 registers over 35 um
  PASS spare cells
  PASS reset to output, SS
  PASS reset to output, FF

Every stage's database has no SLVT cell, every hand-off clock period equals the limits',
and the LEF's outline and pins equal release 2.1's. The layout built again from the
settings of commit 8bce72c, which drop an unread variable, has the same final DEF and the
same LEF and Liberty. Run release_2_2 built it once more from the release commit and
signed it off with ``--release``, with the same final DEF and figures.

===============================  =====================  =====================
Figure                           Release 2.1            Release 2.2
===============================  =====================  =====================
setup, func SS / TT / FF         +21.9 / +126.9 /       +13.7 / +122.9 /
                                 +183.2 ps              +182.0 ps
hold, FF (worst of both modes)   +3.5 ps                +4.4 ps
core_clk arrival at the port     210.1 / 245.2 ps       204.8 / 244.5 ps
registers, early / late, SS
port register skew, core SS      8.4 ps                 6.1 ps
power / IR drop VDD              118.6 mW / 1.00%       119.5 mW / 1.00%
cell area, utilization           13,311 um2, 52.9%      13,445 um2, 53.3%
congestion, network region       0.77%                  0.75%
reset to output, dec_valid SS    332.5 ps               270.1 ps
===============================  =====================  =====================

The worst setup path is the ``sd_valid`` input into the loader's beat registers, as in
release 2.1. The worst hold path at FF is scan input 1 into the loader (mode shift), and
in mode func a scan path in the decision store (+5.0 ps). At SS and TT the worst hold
path starts at a spare flop, ``spare_core_x05_y01_flop0`` into a column unit register's
scan input, +23.5 ps at SS. The mutants check keeps release 2.0's survivor 20, proved
invisible (run dual_bench).

Not run here: the release-only faults, which the release run plants. The two new faults
were run by hand on a copy of the final database and views, and each turned its check
from pass to fail::

  FAIL spare gate input spare_core_x01_y11_ao32/A1 is not tied (net fault_spare_driven)
  FAIL spare gate spare_core_x01_y11_and2 drives net fault_spare_driven from Y, which reaches 1 other pin
  FAIL SS sd_ready: input delay plus path 924.2 ps is over the bound of 378.0 ps
  FAIL SS dec_valid: input delay plus path 931.4 ps is over the bound of 378.0 ps

The spare check also failed with no island on release 2.1's final database, and
``scripts/spare_mix.py --check`` failed on a copy of the settings with XNOR2 in place of
XOR2.
