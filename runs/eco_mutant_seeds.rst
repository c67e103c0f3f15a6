===================================
ECO 1 mutants with seeds 2, 3 and 4
===================================

Sign-off's mutants check was run on release 1.1 (``signoff run
signoff/ldpc_decoder_eco.toml --only mutants --seed N``) with seeds 2, 3 and 4, beside the
default draw. Apart from ``channel_buffer.sv`` line 37 (``fetched`` inverted or stuck at 1),
which the proof of release 1.0's survivor 96 covers, eight mutants survived. Each was worked
through from the RTL to the ports. One changes the decoder's output and now has a test.
Four were proved to change no output. Two more were proved to write only bank words that no
decoding column reads, and the rest of their case is read off the RTL. One changes the done
count only where the interface leaves the count open, which a directed bench shows.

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
     - Proved to write only words that no decoding column reads (``output_pass``)
   * - 2
     - 98
     - ``check_bank.sv`` line 62, bank 3 macro 1 written in the kill cycle
     - Proved to write only words that no decoding column reads (``kill_write``)
   * - 3
     - 92
     - ``sequencer.sv`` line 329, the hold of ``in_use`` stuck at 1
     - Proved equivalent (``in_use_idle``)
   * - 3
     - 100
     - ``sync_bit.sv`` line 13, reset of ``u_regs.u_done_sync.q`` lost
     - Simulated: the count differs only inside the interface's open window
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

``sh tests/formal/survivors.sh`` runs the proofs (SBY, Yosys with read_slang, abc pdr, and
k-induction on Z3 for ``fresh_copies``) from a start of zeros, with the core reset low for the first four cycles. Each task has a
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
``output_pass``       23          proved    375 s   fails, 17 s
``kill_write``        98          proved    254 s   fails, 165 s
====================  ==========  ========  ======  ============

The two new rows come from one run of ``sh tests/formal/survivors.sh`` with
``PROOF_TASKS`` set to those tasks and their controls, two tasks at a time on a shared
machine.

Survivors 23 and 98
===================

Survivor 23 lets the output-only pass read the banks, so its columns are merged and
written back into the copy of its own ``build_sel``, with entries that the column unit
marks invalid. Survivor 98 adds, in bank 3 macro 1, the write that the kill cycle
suppresses. Neither changes the sequencer, and neither write is of a decoding column.

``fresh_copies.sby`` proves on each mutated copy, with the sequencer, the four banks and
abstract macros as in ``copy_history``, that no decoding column reads such a write. One
check address is followed, a free constant. For each macro a flag is set by the write-back
of a decoding column that is not killed, cleared by any other write to that word, and
cleared one cycle after a codeword's first slot of iteration 1 is loaded (a cycle late, so
that the last column of the codeword before still reads its own words). The proof asserts
that every old-copy read of a decoding column with ``bank_old`` set hits a flagged word,
and that every merge of a decoding column that does not take the empty copy takes a
flagged word or the write-back of a decoding column, through the carried copy, the two
early forwards or W's data. Beside these it asserts that every bank column is the
sequencer's column of the same stage, and that a column that does not decode builds into
the sequencer's copy while no codeword decodes, or into the other copy during the next
codeword's first iteration. With the invariants of ``copy_history`` and a few more on the
plans (a running plan is valid, a new codeword follows only a last iteration, no kill
falls in a first iteration, a non-last iteration is below LIMIT and not 0), the set is
inductive over 18 cycles on Z3. The assertions on the written words are not made in a kill
cycle, because the kill drops the speculative columns that would have written them.

``kill_write`` takes the write in the kill cycle in every bank and both macros, which adds
writes to the one of the mutant. A read that no such write reaches in this copy is reached
by none in the mutant, since both have the same decoded writes. The controls end on
``first_held``, the assertion that a word is written once the first slot's column has
passed: ``output_pass_control`` leaves out the bank read of the column at t = 5 (step 15),
and ``kill_write_control`` the write of check address 5 (step 25). Both are visible
changes, since that check then misses a column's entries in every slot.

The step from the proof to the outputs is read off the RTL:

- The banks reach the rest of the decoder only through ``old_copy`` and
  ``syndrome_nonzero``. The sequencer reads ``wb_nonzero`` only in cycles whose stage 14
  holds a decoding column, and by the alignment above a write-back in such a cycle is that
  column's. Every word that a decoding column uses was last written by a decoding column,
  and those writes are the same in both designs, so by induction over the cycles every
  decoding column merges, writes and counts alike.
- Survivor 98 also gives the next codeword's first iteration other old copies. The column
  unit forces the extra column and the offsets to zero in a first iteration, so the old
  copy is not used.
- Survivor 23 gives the output-only pass's columns other old copies, so the decisions that
  they push into the decision store differ. The pass pops only decisions pushed before it,
  and the next codeword's first iteration, which takes no old decision and pops nothing,
  pushes them out unsent (section Output-only pass of the specification). A core reset
  clears the sequencer, and the first codeword after it pops nothing either.

Survivor 100
============

The mutant lets ``u_done_sync.q`` load ``meta`` on the first fabric edge of a reset
instead of 1, and from the second edge it holds 1 as before. In the release the core sees
the done acknowledge rise after the first fabric edge of the reset and keeps a status
beat sent from then on pending until the reset ends, when it is counted. In the mutant the
acknowledge rises one fabric cycle later, so a beat sent in that cycle is raised at once,
acknowledged by the reset value and lost.

``tests/resets/done_reset_tb.sv`` holds the status beat of a codeword (LIMIT 1, case
``lownoise``) with dec_ready low and sends it at offsets of -8 to 40 core cycles from the
fall of a fabric reset six fabric cycles long, then reads DONE_COUNT and FAIL_COUNT. It
fails when the count lies outside the interface's rule (section Resets): 0 for a beat
before the fall, 0 or 1 in the open window up to three fabric cycles after the rise, 1
later. ``sh tests/resets/run.sh`` (after ``make eco-src``) runs it at three fabric clock
phases on the patched RTL, on a copy with the mutant (only ``u_done_sync`` changed), and on
a control whose fabric reset keeps DONE_COUNT, which must fail. In all three phases the
two designs differ at the same three offsets, all inside the open window::

   offset 2: beat 2.360 ns after fab_rst_n fell, in the open window, DONE_COUNT 1 (mutant 0)
   offset 3: beat 3.304 ns after fab_rst_n fell, in the open window, DONE_COUNT 1 (mutant 0)
   offset 4: beat 4.248 ns after fab_rst_n fell, in the open window, DONE_COUNT 1 (mutant 0)

All other offsets give the same counts in both, 0 for every beat up to 1.4 ns after the
fall and 1 for every beat from 5.2 ns on, FAIL_COUNT is 0 throughout, and both designs pass. The control fails
(``offset 3: DONE_COUNT 2, FAIL_COUNT 0, expected DONE_COUNT 0 to 1``). The ECO bench's
runs core_reset, fabric_reset and reset_sweep, built as sign-off builds them, print the same
lines on the patched RTL and on the mutant, and all pass.

The interface leaves a codeword whose status beat is sent while fab_rst_n is low
uncounted or counted, and no reset adds a count in either design, so the difference is
one that the interface allows and no test can require. The bench is not part of the ECO
bench, whose testbench is unchanged.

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

For survivors 23 and 98 the step from ``fresh_copies`` to the outputs, above, is read off
the RTL, not proved, and so is the decision store's part in survivor 23. The proofs use
abstract macros with the read timing of section Summary forwarding, run with
``COLUMN_UNITS`` = 1, start from zeros as sign-off's own equivalence check does, and were
not run from any start. Survivor 100 was simulated at whole core cycles of offset and at
three clock phases, and is answered against the interface's text, not proved.
