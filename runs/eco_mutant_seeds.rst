===================================
ECO 1 mutants with seeds 2, 3 and 4
===================================

Sign-off's mutants check was run on release 1.1 (``signoff run
signoff/ldpc_decoder_eco.toml --only mutants --seed N``) with seeds 2, 3 and 4, beside the
default draw. Apart from ``channel_buffer.sv`` line 37 (``fetched`` inverted or stuck at 1),
which the proof of release 1.0's survivor 96 covers, eight mutants survived. Each was worked
through from the RTL to the ports. One changes the decoder's output and now has a test.
Four were proved to change no output, two more change no output for a reason that the
proofs do not reach, and one changes the counters only where the interface leaves the count
open.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 8 10 36 46

   * - Seed
     - Survivor
     - Mutant
     - Answer
   * - 2
     - 1
     - ``sequencer.sv`` line 440, the decode flag of stage 5 (``stage[48]``) stuck at 1
     - Proved equivalent (``decode_flag``)
   * - 2
     - 7
     - ``smallest_four.sv`` line 16, port 1: bit 4 of element 2's deviation read as 0 in
       its compare with element 4
     - Test: case ``deviations`` in the vectors run
   * - 2
     - 16
     - ``check_crossbar.sv`` line 68, the route of port 1 to bank 3 taken as always true
       for the syndrome term
     - Proved equivalent (``syndrome_route``)
   * - 2
     - 23
     - ``sequencer.sv`` line 420, ``cur.output_pass`` read as 0 in ``bank_valid``
     - Equivalent by the schedule, not proved
   * - 2
     - 98
     - ``check_bank.sv`` line 62, bank 3 macro 1 written in the kill cycle
     - Equivalent by the schedule, not proved
   * - 3
     - 92
     - ``sequencer.sv`` line 329, the hold of ``in_use`` stuck at 1
     - Proved equivalent (``in_use_idle``)
   * - 3
     - 100
     - ``sync_bit.sv`` line 13, reset of ``u_regs.u_done_sync.q`` lost
     - Not visible outside the interface's open window
   * - 4
     - 25
     - ``check_crossbar.sv`` line 68, bit 1 of port 0's route read as 0 in its compare
       with bank 3
     - Proved equivalent (``port0_row``)

Test for survivor 7
===================

The mutant ranks element 4 one place too low when element 2's deviation is 16 or more and
element 4's lies less than 16 below it. The kept entries then have one empty rank and one
rank holding two entries. Such deviations arise only after the first iteration, since a
first-iteration deviation reaches 16 only with all four bit LLRs at -4, where element 4's
deviation is 12 and is not among the four kept. Noisy vectors at the usual LLR scale hit the condition
about once a codeword, and 600 of them decoded alike with and without the mutant, because a
damaged fourth entry seldom changes a decision.

``model/gen_cases.py`` now writes the case ``deviations``: codewords with channel LLRs at
twice the usual scale between 4.5 and 5 dB, limit 10, which the model decodes differently
when the misread compare is applied to port 1. The model takes the damaged entries through
its own merge, which sorts, while the RTL's merge assumes sorted entries, so the model's
choice is only a preselection. Of the three codewords kept (196 draws), the RTL mutant
decodes the third differently. The vectors run loads the case after ``extremes``.

Evidence, from the mutated netlist of the seed 2 run with the new testbench
(``+signoff_mutant=7``, run ``test=vectors``)::

   vectors: codeword 12 beat 14: expected 0 ff4530b8769797b6, got 0 ff45b0b8769797b6, core cycle 173931
   BENCH FAIL

The same netlist without a mutant passes the run (13 codewords).

The sign-off run with seed 2 on the new testbench catches it in the same run.

Proofs
======

``sh tests/formal/survivors.sh`` runs the proofs (SBY, Yosys with read_slang, abc pdr) from
a start of zeros, with the core reset low for the first four cycles. Each task has a
control, a copy changed on one line at the same place so that the property fails, and the
control must fail. Copies are written into ``build/formal`` by the script.

Survivors 1 and 92 are answered by invariants of the release sequencer
(``sequencer_invariants.sby``), because a miter of the release and the mutant sequencer was
still undecided after about 20 minutes. The step from invariant to mutant is read off the RTL:

- Survivor 1 sets the decode flag of stages 6 to 14, whose only reader is the failing-check
  count (``failing <= failing_now`` in the last slot). The mutant differs only in cycles in
  which stage 14 holds no decoded column, and ``decode_flag`` proves that no bank reports a
  nonzero syndrome then, so ``failing_now`` equals ``failing``. The four banks have abstract
  macros and free merge entries.
- Survivor 92 makes ``in_use`` follow ``busy`` instead of holding, which differs only when
  the sequencer is busy without ``in_use`` and without a take. ``in_use_idle`` proves that
  this never happens. The write-back syndromes and status beats are free, except that a
  status beat is sent only while the sequencer holds one, which the output formatter
  ensures.

Survivors 16 and 25 are answered by a miter of the release and the mutant crossbar
(``crossbar_miter.sby``), fed by the sequencer's routes through the column unit's tag
pipeline, with free entries and syndrome terms. ``port0_row`` shows the outputs equal in
every cycle, since port 0's block row is never 3. ``syndrome_route`` shows them equal in
every cycle except bank 3's syndrome term, which is equal in every cycle in which bank 3
merges (its ``valid[13]``). The bank uses the merged copy only through ``wb_data`` under
``wb_valid``, which is that merge flag a cycle later, so the term of any other cycle is
never seen.

====================  ==========  ========  ======  ============
Task                  Survivor    Result    Time    Control
====================  ==========  ========  ======  ============
``decode_flag``       1           proved    13 s    fails, 42 s
``in_use_idle``       92          proved    6 s     fails, 2 s
``port0_row``         25          proved    8 s     fails, 17 s
``syndrome_route``    16          proved    8 s     fails, 11 s
====================  ==========  ========  ======  ============

Reasons for the other three
===========================

Survivor 23 lets the output-only pass read the banks, so its columns are merged and
written back into the copy being built, with entries that the column unit marks invalid.
The pass does not count failing checks, and its write-backs go to the macro of its own
``build_sel``. The next codeword toggles ``build_sel`` at its start, so no forwarding
compare matches those writes. Its first iteration does not use the old copy, and the first
slot of each iteration writes every check of every bank before a later slot reads it. Every
copy that a column uses is therefore written by the codeword itself.

Survivor 98 adds the write that the kill cycle suppresses in one macro. The killed column
belongs to the speculative iteration, and no column reads until the next codeword starts,
whose first slots overwrite the copy for the same reason.

Survivor 100 keeps ``u_done_sync.q`` out of the fabric reset for one fabric cycle: the first
edge in reset loads ``meta`` instead of 1, and the second loads 1 as before. The fabric's
own counting is held in reset meanwhile. The core sees the done acknowledge rise one fabric
cycle later, so a done event in the first cycles of a fabric reset may be raised and lost
instead of waiting for the reset to end and being counted. The interface leaves a codeword
whose status beat is sent while fab_rst_n is low uncounted or counted, so no test that
follows the interface can tell the two apart.

Mutants figures
===============

Each run is ``signoff run signoff/ldpc_decoder_eco.toml --only mutants`` on the new
testbench, with the seed given and its own ``--out`` folder under ``build``.

=======  ===============  ===============  ======================  ====================
Seed     Before           After            Survivors after         --out
=======  ===============  ===============  ======================  ====================
default  30/30, 19/20     30/30, 19/20     99 (fetched)            signoff_mut_default
2        26/30, 18/20     27/30, 18/20     1, 16, 23, 98, 109      signoff_mut_s2
3        29/30, 18/20     29/30, 18/20     19 (fetched), 92, 100   signoff_mut_s3
4        29/30, 20/20     29/30, 20/20     25                      signoff_mut_s4
=======  ===============  ===============  ======================  ====================

The figures are caught over drawn, for all logic and for control logic. Survivor 109 of
seed 2 is ``fetched`` stuck at 1. The runs took 899 s (default, 3 cores), 1,469 s (seed 2,
4 cores), 1,263 s (seed 3, 3 cores) and 992 s (seed 4, 2 cores) on a shared machine.

With the new case the vectors run took 1.95 s and the 12 runs 18.6 s together in
``make eco-bench-check`` (1.1 s and 22.7 s before, in a run under other load). Release
1.0's bench, coverage and mutants (``signoff run signoff/ldpc_decoder.toml --only
lock,design,bench,coverage,mutants -j 2 --out build/signoff_ci``, the checks of ``make bench-check``) passed
unchanged, with mutants at 30/30 and 19/20 (survivor 96, ``fetched`` inverted).

Not checked
===========

Survivors 23 and 98 were not proved: the argument needs the contents of the check
memories, which the abstract macros of the miters do not hold. No test was written for
survivor 100, and its effect on the count was reasoned from the RTL, not simulated. The
proofs start from zeros, as sign-off's own equivalence check does, and
were not run from any start.
