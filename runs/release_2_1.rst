====================
Release 2.1 sign-off
====================

Run release_2_1 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of the
release commit bfefe94. Make built release 1.0 and signed it off, held its final DEF to
run release_1's content sum, built the ECO of release 1.1 on it and signed it off, built
release 2.0 and signed it off, held its final DEF to run dual_signoff_1's content sum,
and then synthesized the speed grade's copy at 833 ps, laid it out to GDS in release
2.0's outline, built its views and signed it off. Each sign-off ran with ``--release``,
every fault planted, and was followed by the project's own checks. The run took 2 h 55
min on cores 0 to 11, beside DRC draws pinned to the other three, and ended with exit
status 0::

  SIGNOFF PASS ldpc_decoder: 31 passed; not applicable: frozen, antenna, levels
  release 1.0's final DEF has the content sum of run release_1
  SIGNOFF PASS ldpc_decoder_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS ldpc_decoder_dual: 31 passed; not applicable: frozen, antenna, levels
  release 2.0's final DEF has the content sum of run dual_signoff_1
  SIGNOFF PASS ldpc_decoder_fast: 31 passed; not applicable: frozen, antenna, levels

Release 2.1's faults and record, and its own checks::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       11 of 11 items passed, 168 s
  PASS  record       20 of 20 items passed, 0 s
  congestion, network region: 1827 of 238458 tiles on M2 to M7 above 90% of capacity (0.77%), 0 over capacity
  BENCH PASS: 40 chains, longest 522 flops, 64 pattern bits each
  BENCH PASS: control outputs known through 140 core and 50 fabric cycles after reset
  PASS layout targets
  337 signal pins match
  doc/port_timing_2.1.rst matches the views
  14_finish: SLVT cells: 0 of 83043 (0.00%), limit 32%

The eleven faults are release 2.0's nine and the speed grade's two, a third of the cells
turned SLVT and ``sd_valid`` moved along the west edge, and each turned its check from
pass to fail. Release 2.1's final DEF (f16d28f9...) is the one of runs fast_signoff_1 and
fast_drc_draws, and the record check found its main figures equal to run
fast_signoff_1's. The ECO's changed-register diagnosis listed all 163 registers with none
undecided. Releases 1.0, 1.1 and 2.0 gave the figures of run release_2_0.

Earlier attempt
===============

A first start from the same commit was stopped after release 1.0's sign-off, whose faults
check could not copy the project: the disk had filled with the build folders of earlier
release and CI runs (``No space left on device``). Those folders were deleted, about 70
GB were free, and this run started again from a new clean checkout.
