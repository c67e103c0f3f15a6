========================================
Clean checkout sign-off: clean_signoff_1
========================================

Run clean_signoff_1 ran the steps of ``make signoff`` for all seven levels in a new clone
of commit 898ba1a, after ``make signoff`` had been seen to exit with status 2 from a
clean checkout of that commit. The clone's ``build/`` was a plain folder.

The ECO's changed-register step
===============================

The ECO of release 1.1 stopped at its changed-register step::

  eco_changed: 0 points are not decided
  make: *** [tools/eco.mk:14: build/eco/changed_registers.txt] Error 1

The equivalence checker ended as the step expects, exit 2 with the single reason
``points-left`` ("163 compare points seem to differ and 0 are not decided"), and the
reason listed all 163 points. The step also required the report's diagnosis to list every
point, and the diagnosis listed 129 of them (the 32 bits of ``ahb_hrdata``,
``response_ready`` and ``response_error`` were missing) with 39,034 points left
unchecked. The message printed the verdict's count of undecided points (0), not the
diagnosis's. The same job on the same netlists (sums 2509b7e2... and 67087235...)
gave 129 in each of its ten runs here, with 1, 4, 8 and 15 threads, a wall budget of
1,200 s or 7,200 s, and once with a step budget, where run release_1_1 had listed 163.
With the step budget of 10^8 the verdict itself left 14 points undecided, which the step
refuses.

Commit 34dff22 takes the registers from the verdict's list: the step now requires that
list complete (as many ``differs`` entries as the verdict counts, each a register's data
pin, none twice, not truncated), no point undecided, and every point that the diagnosis
lists to be in it. ``tools/test_eco_changed.py`` gives the script one good report and
twelve faulty ones, and fails when the undecided-point check is taken out of the script;
``make unit-test`` runs it. On this run's report the step wrote 163 registers, 129 of them
shown by the diagnosis, and the ECO's stages then built the final DEF of run release_1_1
(aab2aff4...). At commit 7088e34, which changes only the script's comments and its test,
make ran the step again with the same 163 registers and rebuilt no ECO stage.

The levels
==========

Each level ran as its own ``make signoff-layout BUILD_DIR=...``, the command that
``make signoff`` runs, followed by its DEF check where ``make signoff`` has one. Release
2.3 started first, at commit 898ba1a, and the layouts of releases 2.0, 2.1, 2.2 and 1.2
were built while the clone was at 898ba1a or 5440673. The clone moved to commit 5440673, which adds the
step's new script and its test, before release 1.0's sign-off and the ECO, and to commit
7088e34, which changes only the script's comments and its test, before release 2.2's
sign-off and during those of releases 2.1 and 1.2. None of these changes is an input of
any level but the ECO's step. Release 1.0's first start, beside release
2.3's, was killed for memory (``Out of memory: Killed process ... (python3)``) and was run
again alone. Later, to land in time, two sign-offs ran side by side on a machine with
40 GB of swap added; none was killed. The results, in the order of ``make signoff``::

  SIGNOFF PASS ldpc_decoder: 31 passed; not applicable: frozen, antenna, levels
  release 1.0's final DEF has the content sum of run release_1
  SIGNOFF PASS ldpc_decoder_eco: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS ldpc_decoder_dual: 31 passed; not applicable: frozen, antenna, levels
  release 2.0's final DEF has the content sum of run dual_signoff_1
  SIGNOFF PASS ldpc_decoder_fast: 31 passed; not applicable: frozen, antenna, levels
  release 2.1's final DEF has the content sum of run fast_signoff_1
  SIGNOFF PASS ldpc_decoder_spare: 31 passed; not applicable: frozen, antenna, levels
  release 2.2's final DEF has the content sum of run release_2_2
  SIGNOFF PASS ldpc_decoder_ready: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS ldpc_decoder_ready_fast: 31 passed; not applicable: frozen, antenna, levels

Every sign-off compared its figures with the recorded ones (``record``), and each level's
own checks passed after it: congestion, scan flush, reset X check, layout targets, view
checks, and where the level has them the SLVT shares, the spare check and the reset check
on both sides. Release 1.2's final DEF has the sum 419c8f05... and release 2.3's
3cf0d47a...; ``make signoff`` holds neither to a sum. The main figures of this run, whose
record check passed at every level:

=========  ========  ========  ==========  ================
Release    Setup SS  Hold FF   Power       Congestion
                               (estimate)  (network region)
=========  ========  ========  ==========  ================
1.0        +43.7 ps  +3.9 ps   95.0 mW     0.93%
1.1        +43.7 ps  +2.7 ps   95.0 mW     0.91%
2.0        +37.2 ps  +5.2 ps   104.9 mW    0.71%
2.1        +21.9 ps  +3.5 ps   118.6 mW    0.77%
2.2        +13.7 ps  +4.4 ps   119.5 mW    0.75%
1.2        +51.8 ps  +3.2 ps   94.2 mW     0.62%
2.3        +5.2 ps   +5.3 ps   118.8 mW    0.77%
=========  ========  ========  ==========  ================

Not run: a single ``make signoff`` command over all seven levels, ``--release`` (faults
held for a release are not planted), and CI.
