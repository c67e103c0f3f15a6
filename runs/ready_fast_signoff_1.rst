===========================================
Release 2.3 sign-off: ready_fast_signoff_1
===========================================

Run ready_fast_signoff_1 signed off release 2.3's final layout, the one of run
ready_layouts with nine fabric spare flops (commit ff50919, views of 7e0aee0), after
several starts.

Two starts on layouts before the ERROR term were stopped by hand when the bench and the
RTL patch changed, with no verdict. A start on the layout with the ERROR term, by ``make
signoff-layout BUILD_DIR=build/ready_fast/layout SIGNOFF_FLAGS=--record``, failed only
its ``rebuilt`` check, because no views of release 2.3 were committed yet, and its own
spare check then failed (run ready_layouts), so the layout was built again.

The next start, the same command on the final layout, ran beside CI and wrote release
2.3's 18 figures to ``runs/signoff.csv``. The operating system killed the RTL check's
reader for memory (``Out of memory: Killed process ... (yosys.bin)``), so that check
failed as an error, and the verdict was::

  SIGNOFF FAIL ldpc_decoder_ready_fast (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, record

Its own checks passed on the layout::

  congestion, network region: 1883 of 245236 tiles on M2 to M7 above 90% of capacity (0.77%), 0 over capacity
  BENCH PASS: 40 chains, longest 525 flops, 64 pattern bits each
  BENCH PASS: control outputs known through 140 core and 50 fabric cycles after reset
  PASS layout targets
  337 signal pins match
  doc/port_timing_2.3.rst matches the views
  slow model: 666 figures, the largest difference 16.4756 ps (at most 1.0 ps above and 25.0 ps below)
  14_finish: SLVT cells: 0 of 83493 (0.00%), limit 32%
  islands 51 (core 48, fab 3), spare cells 717, spare gates 510, spare flops core 96 fab 9, spare cell area 91.07 um2
  PASS spare cells
  SS dec_valid: ... path 261.5 ps, bound 378.0 ps (833 - 425 - 30), margin 116.5 ps
  FF early, core_rst_n: 575 hold checks reached, ... worst slack 18.6 ps at u_core_reset.rst_n$_DFF_PN0_/D
  PASS reset to output and early side, SS
  PASS reset to output and early side, FF

The last start, ``signoff run signoff/ldpc_decoder_ready_fast.toml -D
layout=build/ready_fast/layout --out build/signoff_ready_fast_3``, had the machine to
itself and compared its figures with the recorded ones::

  PASS  rtl          7 of 7 items passed, 2198 s
  PASS  faults       3 of 3 items passed, 246 s
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_iteration_cycles=1152 bench_column_units=2 synth_cells=74836 die_area_um2=34800
    cell_area_um2=13410 power_mw=118.79 period_ns=0.833 setup_slack_ns=0.005176 hold_slack_ns=0.005311
  SIGNOFF PASS ldpc_decoder_ready_fast: 31 passed; not applicable: frozen, antenna, levels

It took 41 minutes. The three faults that are not held for a release were caught, among
them ready_low_in_reset in the fabric reset run, and the ten release-only faults were not
planted.

===============================  =====================  =====================
Figure                           Release 2.2            Release 2.3
                                 (spare_signoff_1)
===============================  =====================  =====================
setup, func SS / TT / FF         +13.7 / +122.9 /       +5.2 / +122.6 /
                                 +182.0 ps              +179.5 ps
hold, FF (worst of both modes)   +4.4 ps                +5.3 ps
core_clk insertion delay, SS     225 ps                 226 ps
port register skew, core SS      6.1 ps                 11.0 ps
power / IR drop VDD              119.5 mW / 1.00%       118.8 mW / 1.00%
synthesized cells                74,983                 74,836
cell area, utilization           13,445 um2, 53.3%      13,410 um2, 53.2%
congestion, network region       0.75%                  0.77%
spare islands, fabric flops      50, 8                  51, 9
reset to output, dec_valid SS    270.1 ps               261.5 ps
reset assertion, early side, FF  +21.5 ps               +18.6 ps
===============================  =====================  =====================

The worst setup path is the ``sd_last`` input into the loader's beat registers, at +5.2 ps
(release 2.2's was ``sd_valid`` into the same registers). The worst hold path at FF runs
between two shift registers of the decision store, at +5.3 ps in both modes. The mutants
check caught 29 of 30 drawn mutants and 20 of 20 in control logic, and coverage read
99.4% of lines and 98.2% of branches.

Not run here: ``--release`` and the release-only faults, DRC draws beyond sign-off's
default one, and a whole ``make signoff`` from a clean checkout.
