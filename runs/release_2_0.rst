====================
Release 2.0 sign-off
====================

Run release_2_0 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of the
release commit ef94b73. Make built release 1.0 from its sources and signed it off, held
its final DEF to run release_1's content sum, built the ECO of release 1.1 on that
database and signed it off, then synthesized the two-unit copy, laid it out to GDS in
its own outline, built its views and signed it off. Each sign-off ran with ``--release``,
every fault planted, and was followed by the project's own checks. The run took 2 h 2 min
on 8 threads, with nothing else running, and ended with exit status 0::

  SIGNOFF PASS ldpc_decoder: 31 passed; not applicable: frozen, antenna, levels
  release 1.0's final DEF has the content sum of run release_1
  SIGNOFF PASS ldpc_decoder_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS ldpc_decoder_dual: 31 passed; not applicable: frozen, antenna, levels

Release 2.0's faults and record, and its own checks::

  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       9 of 9 items passed, 176 s
  PASS  record       19 of 19 items passed, 0 s
  congestion, network region: 1695 of 239023 tiles on M2 to M7 above 90% of capacity (0.71%), 0 over capacity
  BENCH PASS: 40 chains, longest 522 flops, 64 pattern bits each
  BENCH PASS: control outputs known through 140 core and 50 fabric cycles after reset
  PASS layout targets
  doc/port_timing_2.0.rst matches the views
  337 signal pins match

The nine faults are release 1.0's seven of the own checks, planted in release 2.0's
layout, and the two of the bench, a codeword started with enable low and an increment
dropped on the sample edge. Each turned its check from pass to fail. The record check
found release 2.0's main figures equal to those of run dual_signoff_1, and the final DEFs
of release 1.1 (aab2aff4...) and release 2.0 (f054fcbd...) are those of runs
eco_signoff_1 and dual_signoff_1. The mutants check caught 29 of 30 on the two-unit
copy, with survivor 20 (proved invisible, run dual_bench) the one left. Releases 1.0 and
1.1 gave the figures and survivors of run release_1_1.

Earlier attempts
================

A first start, from commit c4be6a3, was stopped after release 1.0's layout, because the
first CI trial had shown that a parent make exports release 1.0's netlist and empty
settings, which the derivative's sub-make then took. Its layout would have been release
1.0's netlist in the derivative's outline. Commit 216d149 sets the derivative's
variables outright.

A second start, from commit 216d149 and beside a CI run, signed off release 1.0 and
checked its DEF, and then stopped at the ECO's changed registers::

  eco_changed: 0 points are not decided

The equivalence checker's verdict gave 163 points that differ and none undecided, as
expected, but its diagnosis listed only 129 of the 163 points and left 39,034 undecided,
which the project's rule refuses. The same job on the same inputs (netlist sums
67087235... and 2509b7e2...), run again a few minutes later on a quieter machine, listed
163 and left none undecided, as in run release_1_1. The checker's diagnosis is therefore
not repeatable under load. The third start, this run, had the machine to itself.
