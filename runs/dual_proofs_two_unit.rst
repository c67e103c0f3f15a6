=================================
Channel word proofs at two units
=================================

Each column unit takes its channel values from a word register in ``channel_buffer``.
The register loads the macro output in the cycle after the unit's fetch, and
``symbol_select`` holds the word while its ten symbols are used. The macro in decode has
one port, so with two units unit B fetches a cycle after unit A. Release 1.x proved this
path in two parts: ``word_schedule`` ``ready`` (``ready_at_use``: at every use the unit's
word still stands on the macro output) and ``channel_word`` (the release and survivor 96
give the same ``llr`` under that schedule). At two units unit B's fetch replaces unit A's
word on the macro output before the use, so ``ready_at_use`` fails on the release itself
(step 314) and the ``channel_word`` harness does not build. ``make dual-proofs`` failed on
both (run dual_bench).

Cause and fix
=============

Both properties describe the one-unit schedule, not what the word register needs. The
register takes the word in the cycle after the fetch, so the macro output only has to
hold it for that cycle. The two-unit forms state that instead, in two new proofs on the
same split as before:

- ``word_schedule_dual`` holds the sequencer and the loader of the two-unit copy, from
  any state with the shortest core reset and with every input free, as
  ``word_schedule`` does. Its monitor, ``word_capture_check``, tracks each unit's word
  from its fetch. A write to the macro in decode, in the fetch cycle or later, or a change
  of the macro in decode, ends the tracking. The other unit's fetch does not end it.
- ``channel_word_dual`` holds one ``channel_buffer`` and ``symbol_select`` and compares
  them with a reference. One word of one macro, at a place the solver chooses, is
  modelled as memory. A read that has the port to itself returns that word, and every
  other read returns any value. The reference takes, at each use, the word of each
  unit's latest fetch and gives its symbol at the position issued three cycles earlier.
  The release task has no schedule assumption. The mutant and control tasks are run
  under the proved schedule (``on_schedule``), as in release 1.x.

``make dual-proofs`` now runs ``tests/formal/two_unit.sh`` in place of ``run.sh``. The
script runs the tasks of ``run.sh`` that apply at two units, then the two-unit forms, and
lists the one-unit tasks without running them. ``run_order.sh``, ``survivors.sh`` and
``dual_survivors.sh`` run as before. ``make proofs`` on release 1.x is unchanged.

Commands
========

``make dual-proofs`` builds the two-unit copy (``make dual-src``) and runs the four
scripts with ``PROOF_RTL=build/dual/src/rtl`` and ``PROOF_OUT=build/dual/formal``. The
two-unit forms alone::

   make dual-src
   PROOF_RTL=build/dual/src/rtl PROOF_OUT=build/dual/formal sh tests/formal/two_unit.sh

Each task leaves its log in build/dual/formal, named after the .sby file and the task
(``word_schedule_dual_stagger_control.log``), and a failing task leaves its counterexample
in the folder of the same name, in ``engine_0/trace.vcd``.

Results
=======

``make dual-proofs`` was run on the files of commit f540cf7, on a machine shared with the
layout flow, one task at a time on one core. It took 45 min 27 s and ended with exit
status 0. Every task ended as its .sby file expects.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Task
     - Statement
     - Result and time
   * - ``word_schedule_dual`` ``ready``
     - ``alone_at_fetch``: after the first cycle, the two units never fetch in the same
       cycle. ``captured_at_use``: at every use, every unit's word is tracked.
     - pass, 342 s (abc pdr, invariant at frame 232)
   * - ``channel_word_dual`` ``release``
     - ``same_llr``: from the third cycle after a use whose word was read alone from the
       watched place, each unit's ``llr`` is that word's symbol at the position issued.
     - pass, 43 s (smtbmc with Yices, k-induction at depth 20, with the invariants
       ``same_timing`` and ``same_words``)

Each of them was seen to fail on a fault. The faults are written by the script into
build/dual/formal and run on every ``make dual-proofs``:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Task
     - Fault
     - Result and time
   * - ``settle_control``
     - ``sequencer.sv`` line 249: no settle cycle after a start, so unit B's first word
       arrives after its use
     - ``captured_at_use`` fails at step 308, 11 s
   * - ``take_control``
     - ``channel_loader.sv`` line 119: ``cw_ready`` for any macro not in decode, so the
       loader writes the macro in decode
     - ``captured_at_use`` fails at step 11, 1 s
   * - ``stagger_control``
     - ``sequencer.sv`` line 537: unit B fetches in unit A's cycle
     - ``alone_at_fetch`` fails at step 330, 5 s
   * - ``mutant_96``
     - ``channel_buffer.sv`` line 41: ``if (!fetched[u])``, survivor 96
     - ``same_llr`` fails at step 5, 3 s
   * - ``stuck_at_1``
     - line 41: ``if (1'b1)``, its twin
     - ``same_llr`` fails at step 5, 2 s
   * - ``select_control``
     - line 42: ``fetched_sel`` inverted
     - ``same_llr`` fails at step 5, 2 s
   * - ``stuck_at_0_control``
     - line 41: the word register never loads
     - ``same_llr`` fails at step 5, 2 s

In the counterexample of ``mutant_96`` a unit fetches in the cycle before its use, which
unit B does at the start of every codeword. The mutant skips the load in the cycle after
the fetch and loads a cycle late. Survivor 96 and its twin are therefore visible at two
units here too, which agrees with the workload run of run dual_bench, where the mutant
fails at the first beat. At one unit they were proved invisible, and they still are
(``make proofs``).

Before and after
================

=====================================  ==========================  ==========================
Task in ``make dual-proofs``           Before (run dual_bench)     After
=====================================  ==========================  ==========================
``word_schedule`` ``ready``            fails at step 314           listed, not run
``word_schedule`` settle and take      fail as expected, against   listed, not run
controls                               a property that fails on
                                       the release
``channel_word``, four tasks           error, harness does not     listed, not run
                                       build
``word_schedule_dual``, four tasks     none                        pass, three faults fail
``channel_word_dual``, five tasks      none                        pass, four faults fail
every other task                       as expected                 as expected
``make dual-proofs``                   fails, 51 min               passes, 45 min 27 s
=====================================  ==========================  ==========================

``two_unit.sh`` prints the tasks that it does not run::

   word_schedule ready: not run, holds for one unit only
   word_schedule settle_control: not run, holds for one unit only
   word_schedule take_control: not run, holds for one unit only
   channel_word mutant_96: not run, holds for one unit only
   channel_word stuck_at_1: not run, holds for one unit only
   channel_word select_control: not run, holds for one unit only
   channel_word stuck_at_0_control: not run, holds for one unit only

The settle and take controls are those of ``ready_at_use``, which fails on the release
at two units, so their failure shows nothing there. Their two-unit forms are in
``word_schedule_dual``.

``make proofs`` was run again on release 1.x and gave the same results as before
(``word_schedule`` ``ready`` pass in 39 s, ``channel_word`` ``mutant_96`` and
``stuck_at_1`` pass, every control failing). That run took 22 min 35 s and ended with exit status 0.

Not proved
==========

- Which word a unit fetches is not proved. ``captured_at_use`` says that each unit's word
  reached its register and was not overwritten, not that it is the word of the unit's
  column (block column j holds words 7j to 7j+6). A trial with that address check added
  was not decided by abc pdr within 40 minutes (frame 655), so it was left out. The address order, and whether the loader had written the word before
  the codeword started, rest on the bench, whose runs are bit-exact with the model.
- A write that meets a fetch whose word is never used (a fetch of columns that an early
  stop discards) is not excluded. It changes no channel value.
- The proofs join by argument, not in one model: ``channel_word_dual`` needs a lone read
  of the macro, which ``alone_at_fetch`` and the tracking of ``captured_at_use`` give for
  every word that is used.
- The memory model follows one word, which covers every place because the place is free.
  Bits 127 to 120 of a channel word are not followed, and no channel value uses them.
- abc pdr varies in time on ``ready``. Trials of the same model took 342 s and 376 s, and
  one with ``captured_at_use`` alone had not ended after 790 s. A run past the script's
  limit (``PROOF_SECONDS``, 1,200 s) fails the task.
