Survivor 96: draft for the specification
========================================

Table row
---------

Replaces the row of survivor 96 in the table of section Unreached logic of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Item
     - Result
     - Scope, method and figures
   * - Survivor 96, ``u_channel.fetched`` inverted (``channel_buffer.sv`` line 37), and its
       twin, ``fetched`` stuck at 1
     - proved invisible to the column unit (one unit)
     - The schedule of the word register is proved on ``sequencer`` and ``channel_loader``
       from any state with the shortest reset (abc pdr, 46 s and 1 s). Under that schedule,
       two copies of ``channel_buffer`` and ``symbol_select`` give the same ``llr`` in every
       cycle in which the column unit takes a column (smtbmc, k-induction, 6 s and 5 s).
       Each of the five controls fails within 7 s.

Survivor 96
-----------

The mutant reads the load flag inverted (``if (!fetched[u])``, line 41 in the process
that begins at line 37). Its word register loads the macro output in every cycle that does
not follow a fetch, instead of in the cycle that does. The twin from another seed,
``fetched`` stuck at 1, loads it in every cycle. Neither can be seen by the column unit in
the one-unit build. When ``symbol_select`` loads the word register, the cycle before that
load never follows a fetch, so the mutant loaded the macro output in it, and that output
still holds the word fetched last. Both mutants therefore hold the same word as release
1.0 at that load.

The proof has two parts, which use one monitor, ``word_use_check``, on the same signals:
``fetch_valid``, ``decode_sel``, ``wr_valid``, ``wr_sel``, ``symbol_valid`` and
``symbol_pos``. The first proves a schedule on the sequencer and the loader, and the second
proves the equivalence of the channel buffer under exactly that schedule. A use is a cycle
with ``symbol_valid`` and ``symbol_pos`` = 0, after which ``symbol_select`` loads the word
register. A unit's word is tracked from the cycle after its fetch for as long as
``decode_sel`` holds and the selected macro is neither read nor written. The schedule
holds for any input values of the sequencer and the loader, including the write-back
syndromes that return from the column unit, so the two parts compose in the closed loop.

Schedule
~~~~~~~~

``word_schedule`` holds the sequencer and the loader of release 1.0. All their inputs are
free in every cycle: the stream, the AHB-side controls, the limit, the code table, the
write-back syndromes and the output space. They start from any register state, with the
synchronized core reset low for the first four cycles (the shortest reset of section
Resets) and free afterwards. Each property holds in every cycle after the first.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Property
     - Statement
     - Task and time
   * - ``ready_at_use``
     - At every use, the unit's word is tracked and the unit did not fetch in the cycle
       before.
     - ``ready``, 46 s
   * - ``covered_column``
     - The column unit takes a column (``unit_valid``) only three cycles or more after a
       use.
     - ``covered``, 1 s

The engine is abc pdr, run without its anytime schedule, with which ``ready_at_use`` was
not decided within 13 minutes. The earlier single miter of both copies behind the
sequencer and the loader was decided neither within 40 minutes with that schedule nor
within 30 minutes without it (from a start of zeros and from any start, frames 109 and
96), which is why the proof is split.

Channel buffer
~~~~~~~~~~~~~~

``channel_word_pair`` holds two copies of ``channel_buffer`` and ``symbol_select``, the
release and the mutant, whose inputs are free except that they obey ``ready_at_use``. The
macros are abstract. An access gives any value, which covers every stored word and the
undefined read data of a write cycle, and the output holds between accesses. Both copies
read the same value, because they stand for one macro pair with the same inputs. The copies
start from any state in which they are equal. The two ``llr`` must be equal in the first
cycle and from three cycles after the first use, so, with ``covered_column``, in every
cycle in which the column unit takes a column. smtbmc with Yices proves this by k-induction
at depth 10, together with four invariants that the induction needs: the two copies keep
equal control registers, the monitor starts clear, a tracked word that was not fetched in
the cycle before sits on the output of its macro, and the ``current`` registers of the two
copies are equal after a use.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Mutant at line 41
     - Task
     - Result and time
   * - ``if (!fetched[u])``, survivor 96
     - ``mutant_96``
     - proved, 6 s
   * - ``if (1'b1)``, ``fetched`` stuck at 1
     - ``stuck_at_1``
     - proved, 5 s

Controls
~~~~~~~~

Each control is a copy of a frozen file with one line changed where the change is visible,
and it must end with a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Task
     - Change
     - Result and time
   * - ``settle_control``
     - ``sequencer.sv`` line 249: no settle cycle after a start
     - ``ready_at_use`` fails at step 307, 7 s
   * - ``take_control``
     - ``channel_loader.sv`` line 119: ``cw_ready`` for any macro not in decode
     - ``ready_at_use`` fails at step 18, 1 s
   * - ``covered_control``
     - ``sequencer.sv`` line 477: ``unit_valid`` one stage early
     - ``covered_column`` fails at step 307, 6 s
   * - ``select_control``
     - ``channel_buffer.sv`` line 42: ``fetched_sel`` inverted
     - ``llr`` differ at step 5, 2 s
   * - ``stuck_at_0_control``
     - ``channel_buffer.sv`` line 41: the word register never loads
     - ``llr`` differ at step 5, 2 s

The figures are from one ``make proofs`` run at commit 0dd82d6, one task at a time, which
took 1 min 27 s with the summary order proof.

Not covered
~~~~~~~~~~~

- Only the one-unit build (``COLUMN_UNITS`` = 1) was proved. The two-unit build was not
  run.
- The hold of the macro output between accesses is taken from the macro's model and is
  not proved.
- The ``llr`` of the two copies are not compared before the first use after the start, a
  time in which the column unit takes no column. Whether the column unit's pipeline can
  carry a value taken without ``unit_valid`` into a result was not examined.
- The proofs are on the RTL. Sign-off's mutants are RTL changes too, so no netlist is
  involved.
