=====================================
Release 1.2 sign-off: ready_signoff_1
=====================================

Run ready_signoff_1 signed off release 1.2's final layout, the one of run ready_layouts
with the rows below the channel pair kept free (commit 4da55d7, views of 581f2b3), by
``make signoff-layout BUILD_DIR=build/ready/layout SIGNOFF_FLAGS=--record``: the sign-off
command and then the project's own checks. The sign-off took 43 minutes on a machine
shared with a layout run and wrote release 1.2's 16 figures to ``runs/signoff.csv``::

  SIGNOFF PASS ldpc_decoder_ready: 30 passed; not applicable: frozen, antenna, levels, record
  figures: bench_iteration_cycles=2304 bench_column_units=1 synth_cells=59104 die_area_um2=30418
    core_area_um2=29658 cell_area_um2=11089 power_mw=94.249 period_ns=0.943
    setup_slack_ns=0.051836 hold_slack_ns=0.00324

The bench passed its 16 items with ``ready/tb.patch``, and the three faults that are not
held for a release were caught::

  ready_low_in_reset: caught by bench:run/test=fabric_reset,phase_ps=1777,seed=6: BENCH FAIL,
    after: [4.277 ns] fabric_reset: ahb_hreadyout 0, ahb_hresp 0 while the fabric domain is in reset
  start_without_enable: caught by bench:run/test=retable,phase_ps=1234,seed=8
  sample_drops_event: caught by bench:run/test=sample,phase_ps=1650,seed=11

The ten release-only faults were not planted, since the run was not made with
``--release``. The mutants check caught 30 of 30 drawn mutants and 19 of 20 in control
logic (95%), and coverage read 99.8% of lines and 98.5% of branches.

The project's own checks then passed on the same layout::

  congestion, network region: 1008 of 161796 tiles on M2 to M7 above 90% of capacity (0.62%), 0 over capacity
  BENCH PASS: 40 chains, longest 470 flops, 64 pattern bits each
  BENCH PASS: control outputs known through 140 core and 50 fabric cycles after reset
  PASS layout targets
  337 signal pins match
  PASS reset to output and early side, SS
  PASS reset to output and early side, FF

===============================  =====================  =====================
Figure                           Release 1.0            Release 1.2
                                 (signoff_4)
===============================  =====================  =====================
setup, func SS / TT / FF         +43.7 / n.r. /         +51.8 / +224.5 /
                                 +252.6 ps              +287.0 ps
hold, FF, mode shift / func      +3.9 ps (worst)        +3.2 / +4.2 ps
core_clk insertion delay, SS     n.r.                   216 ps
port register skew, core SS      7.7 ps                 13.5 ps
power / IR drop VDD              95.0 mW / 0.78%        94.2 mW / 0.78%
synthesized cells                58,888                 59,104
cell area, utilization           n.r., 54.0%            11,089 um2, 53.2%
congestion, network region       0.93%                  0.62%
reset to output, SS              not timed              301.7 ps (sd_ready),
                                                        bound 488 ps
reset assertion, early side, FF  not timed              +34.3 ps (core),
                                                        +24.5 ps (fabric)
===============================  =====================  =====================

n.r. marks a figure that release 1.0's record does not give. The reset figures come from
``make reset-output-timing`` on this layout; at FF the gated outputs read 157.0 to
197.2 ps. Release 1.1's layout, the ECO on release 1.0's, held 59,184 cells; release
1.2's own synthesis of the same function with the mend gives 59,104.

Not run here: ``--release`` and the release-only faults, DRC draws beyond sign-off's
default one, and a whole ``make signoff`` from a clean checkout.
