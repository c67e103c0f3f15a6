Line 265 of column_unit
=======================

Replacement for the row of ``column_unit.sv`` line 265 in the table of section Unreached
logic of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Item
     - Result
     - Scope, method and figures
   * - ``column_unit.sv`` line 265, unsorted copy in ``sorted_by_rel``
     - proved unreachable after reset, with one unit
     - Five proofs joined by an induction over cycles (section Copy order). ``kept_order``
       on ``smallest_four`` alone, ABC dsat on 215 miter outputs, 181 s.
       ``entry_route`` on ``column_unit`` and ``check_crossbar``, 7 s. ``summary_order``
       on one bank, as above. ``copy_history`` on ``sequencer`` and the four banks, 18
       cycles of k-induction, 110 s. ``old_route`` on ``sequencer`` and ``check_crossbar``,
       2 s. Each has at least one control, and all eight controls fail, in 2 s to 78 s.
       ``tests/formal/run_order.sh`` runs them all.

Replacement for the paragraph that begins "The unsorted branch of ``sorted_by_rel``" in
section Branches.

Copy order
----------

The unsorted branch of ``sorted_by_rel`` is reached only by an old copy out of rel order.
After a reset no legal input produces such a copy. The proof joins the proofs in the table
below by induction over cycles, and every assumption that one of them makes is a property
that another one proves.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - Proof
     - Scope
     - Proves
     - Assumes
   * - ``kept_order``
     - ``smallest_four``, combinational, every input
     - The four kept entries ascend strictly by (rel, elem).
     - Nothing.
   * - ``entry_route``
     - ``column_unit`` and ``check_crossbar``, any start state, free inputs
     - Six cycles after any start and later, the merge entries of every bank ascend by
       (rel, elem).
     - ``smallest_four`` gives four entries in ascending (rel, elem) order.
   * - ``summary_order``
     - one ``check_bank``, any state
     - The merged copy ascends by (rel, slot, elem).
     - Merge input sorted by (rel, slot, elem), merge entries by (rel, elem), slot below
       18.
   * - ``copy_history``
     - ``sequencer`` and four ``check_bank``, reset first, then free inputs and resets
     - An old-copy read hits a written word. A merge that takes neither the empty copy
       nor W's data merges a written word or forwarded W data. The slot is below 18.
     - Nothing beyond the reset.
   * - ``old_route``
     - ``sequencer`` and ``check_crossbar``, reset first, then free inputs and resets
     - A column that is not in a first iteration takes, for each port, the old copy of an
       old-copy read of that port's bank three cycles earlier.
     - Nothing beyond the reset.

``kept_order`` is split into steps because no solver decided the order of
``smallest_four`` as one property. Its miter has one output for each ordered pair of
elements (a key ahead of another has the lower rank), then one for each of the ranks 0 to
3 (some element holds it), and last the order of the kept entries. Each output is solved
alone by ABC's dsat, and each step is conditioned on the outputs of the steps before it.
The ranks took 3 s to 63 s each, and the last step 6 s.

In ``copy_history`` the macros are abstract, and their read data is free. The table,
LIMIT, the codeword and enable handshakes, the output space and the write-back syndromes
are free in every cycle, so every verdict, kill and stall that the sequencer can produce
is covered. One check address is followed, a free constant, so the proof holds for every
address. For each macro of each bank a flag records that the macro has been written at
that address since the last reset. The proof also asserts invariants of the sequencer's
plans, of the block rows loaded for the slot and of where the followed check stands in
the slot's schedule, so that the whole set is inductive over 18 cycles. ``copy_history``
and ``old_route`` run on Z3, because Yices stops on these models with a solver error.

The induction claims that, after a reset, every merge of a valid column gives a copy
sorted by (rel, slot, elem), and that every macro word written since the reset holds
such a copy. A valid merge comes at least 13 cycles after a reset, because reset clears the bank's
column valids, so ``entry_route`` gives its merge entries in order, and ``copy_history`` gives its slot below 18. Its merge
input is the empty copy, W's data (the merge of a valid column in the cycle before), or
the carried copy. By ``copy_history``, the carried copy holds either a written word or
forwarded W data. ``summary_order`` then gives the merged copy in order. Its proof starts
from any bank state, so it holds for any single cycle whose inputs meet its assumptions.
Every write is W's data, which completes the induction. By ``copy_history``, a column of
a later iteration reads its old copies from written words, and by ``old_route`` it takes
them unchanged. A copy sorted by (rel, slot, elem) is sorted by rel, so ``sorted_by_rel``
returns 1.

The following is not covered by the proofs:

* The macro is taken to return, at the end of its read cycle, the word as written before
  that edge, and the bank registers it in the next cycle (section Summary forwarding).
  The proofs use an abstract macro and do not check this read timing.
* The proofs run with ``COLUMN_UNITS`` = 1, the value in ``ldpc_pkg``. The schedule with
  two units is not proved.
* Before the first reset no claim is made. ``copy_order`` itself is disabled in reset.
* No proof covers the whole decoder. The five proofs are joined by the argument above,
  which is not machine-checked.

The unit bench still drives copies sorted by rel only, as the merge writes them.
