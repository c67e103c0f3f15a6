====================
Release 1.1 sign-off
====================

Run release_1_1 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of the
release commit 7df547c. Make built release 1.0 from its sources (synthesis, layout, GDS and
views), signed it off with ``--release`` and ran the project's own checks on it. It then
applied the ECO's patches, synthesized the patched copy, found the changed registers,
carried their cones into release 1.0's routed database in the ECO's stages, built release
1.1's views and signed off the ECO in the same way. It took 75 minutes on 8 threads, on a
machine shared with other jobs, and ended with exit status 0::

  SIGNOFF PASS ldpc_decoder: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS ldpc_decoder_eco: 32 passed; not applicable: antenna, levels

The ECO's final DEF has the same SHA-256 sum (aab2aff4...) as the layout of run
eco_signoff_1, and both sign-offs gave the recorded figures::

  ldpc_decoder      PASS  faults   8 of 8 items passed
  ldpc_decoder      PASS  record   18 of 18 items passed
  ldpc_decoder_eco  PASS  faults   1 of 1 items passed
  ldpc_decoder_eco  PASS  record   18 of 18 items passed
  ldpc_decoder_eco  PASS  frozen   9 of 9 items passed
  ldpc_decoder_eco  PASS  goals    7 of 7 items passed

The ECO's fault, an increment dropped on the sample edge, was caught by the sample run
(``test=sample,phase_ps=1650,seed=11``). The ECO's goals read 1,172 cells added (bound
1,283), 844 removed (970), 0 resized (8), 0 moved (0) and 3,209 nets rerouted (3,500).
The mutants check caught 30 of 30 and 19 of 20 in both configurations, with survivor 96 the
one control survivor.

The project's own checks passed on both layouts:

===========================  ==================================  ==================================
Check                        release 1.0                         release 1.1
===========================  ==================================  ==================================
congestion, network region   0.93%, 0 overflow                   0.91%, 0 overflow
scan flush                   40 chains, longest 470 flops        40 chains, longest 470 flops
reset X check                pass                                pass
layout targets               pass                                pass
view check, worst setup      hand-off 35.40 ps, sign-off 43.67   hand-off 43.68 ps, sign-off 43.68
(func SS)
Liberty models, pessimism    5.6 ps SS, 3.1 ps FF                9.5 ps SS, 2.9 ps FF
===========================  ==================================  ==================================

A rehearsal of the same command on commit 65046b0, before the proofs and the test case
``deviations`` were merged, also passed both sign-offs in 93 minutes. CI (``.ci/run`` in a
fresh clone of 7df547c with an empty HOME) passed in 16.3 minutes beside this run.
