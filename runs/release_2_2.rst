====================
Release 2.2 sign-off
====================

Run release_2_2 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of the
release commit 888e806. Make built release 1.0 and signed it off, held its final DEF to
run release_1's content sum, built the ECO of release 1.1 on it and signed it off, built
release 2.0 and signed it off, held its final DEF to run dual_signoff_1's content sum,
synthesized the speed grade's copy at 833 ps, laid it out, signed it off as release 2.1
and held its final DEF to run fast_signoff_1's content sum, and then laid out release
2.1's synthesis again with the spare step, built its views and signed it off as release
2.2. Each sign-off ran with ``--release``, every fault planted, and was followed by the
project's own checks. The run took 3 h 6 min (11,161 s) on cores 0 to 11, beside a CI
run pinned to the other three, and ended with exit status 0::

  SIGNOFF PASS ldpc_decoder: 31 passed; not applicable: frozen, antenna, levels
  release 1.0's final DEF has the content sum of run release_1
  SIGNOFF PASS ldpc_decoder_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS ldpc_decoder_dual: 31 passed; not applicable: frozen, antenna, levels
  release 2.0's final DEF has the content sum of run dual_signoff_1
  SIGNOFF PASS ldpc_decoder_fast: 31 passed; not applicable: frozen, antenna, levels
  release 2.1's final DEF has the content sum of run fast_signoff_1
  SIGNOFF PASS ldpc_decoder_spare: 31 passed; not applicable: frozen, antenna, levels

Release 2.2's goals, faults and record, and its own checks::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       14 of 14 items passed, 329 s
  PASS  record       20 of 20 items passed, 0 s
  congestion, network region: 1788 of 236928 tiles on M2 to M7 above 90% of capacity (0.75%), 0 over capacity
  BENCH PASS: 40 chains, longest 525 flops, 64 pattern bits each
  BENCH PASS: control outputs known through 140 core and 50 fabric cycles after reset
  SLVT cells: 0 of 84198 (0.00%), limit 32%
  PASS layout targets
  337 signal pins match
  doc/port_timing_2.2.rst matches the views
  14_finish: SLVT cells: 0 of 84198 (0.00%), limit 32%
  core: largest distance to an island 30.4 um, ...; 0 of 19827 registers over 35 um
  fab: largest distance to an island 26.4 um, ...; 0 of 912 registers over 35 um
  PASS spare cells
  PASS reset to output and early side, SS
  PASS reset to output and early side, FF

The fourteen faults are release 2.1's eleven and release 2.2's three: a spare gate that
drives a net (spare check), 100 fF on the core reset synchronizer's output net
(reset-to-output, late side) and a register that takes ``core_rst_n`` at its data input
(reset check, early side). Each turned its check from pass to fail. The views' checks
passed: hand-off constraints equal to sign-off within 0.001 ps in both modes and
corners, every clock period as the limits give, the LEF's 337 signal pins against the
final DEF, and the Liberty models within their bounds of 1 ps above and 25 ps below the
block's own timing (largest difference 15.5 ps at SS and 7.9 ps at FF).

Release 2.2's final DEF (f80556e4...) is the one of runs spare_signoff_1, reset_output
and spare_drc_draws, by a content sum read after the run (the release commit's make holds
no sum for release 2.2; commit 1045d53 adds that check), and the record check found its main figures equal to run
spare_signoff_1's: setup +13.7 ps at SS, hold +4.4 ps at FF (shift mode, on a scan
input; +5.0 ps in the functional mode), network region 0.75% with no overflow, IR drop
1.00% and power 119.5 mW, both estimates. Its GDS was merged again by this run and has
another content sum (83034c18...), because the merge writes the time into the file.
Sign-off's default DRC draw passed on it with no violation beyond the rule classes that
stock blocks break too; the 46 seeded draws of run spare_drc_draws ran on the GDS of run
spare_signoff_1 and were not run again. The reset check's figures equal run
reset_output's on both sides: dec_valid 270.1 ps at SS against 378 ps, and the early
side +21.5 ps at FF. For releases 1.0, 1.1, 2.0 and 2.1 the record check found the main
figures equal to their recorded runs', and make held the final DEFs of 1.0, 2.0 and 2.1
to their runs' content sums.

Earlier attempts
================

Two starts were stopped by hand. The first, from commit 85bfb7b, was stopped after eight
minutes to take in the early side of the reset check (commit 888e806). The second ran in
a clone in a folder beside which sign-off found no locked limits, so its sign-off of
release 1.0 read the lock check as not applicable; it was stopped there. This run
started again from a new clean checkout of 888e806 in a folder where the lock is found,
and the lock check passed at every level.
