=======================================
Release 2.0 bench, mutants and proofs
=======================================

The two-unit copy (``make dual-src``: rtl/ with ``eco/rtl.patch`` and ``dual/rtl.patch``,
tb/ with ``eco/tb.patch``, under build/dual/src) was run through the sign-off's bench,
coverage and mutants checks, the reset bench and the proofs of release 1.x. The bench and
mutants runs are of commit d9d3531, in which the sources and the testbench are those of
release 1.1 apart from ``COLUMN_UNITS`` = 2. Every run was on a machine shared with other
jobs, within six cores.

Bench
=====

``signoff run signoff/ldpc_decoder_dual.toml --only lock,design,bench -j 4 --out
build/signoff_dual_bench`` passed in 34 s::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 33 s
   figures: bench_iteration_cycles=1152 bench_column_units=2

The workload run (``test=workload,phase_ps=137,sample_every=300``) printed::

   iteration cycles over 9 codewords at the limit of 2
   FIGURE iteration_cycles 1152.00
   FIGURE column_units 2

The testbench takes ``COLUMN_UNITS`` from ``ldpc_pkg``, so the unit count is the design's.
Every window and bound of ``build/dual/src/tb/ldpc_decoder_tb.sv`` was read. Those that
depend on the decode time scale with the unit count: ``decode_cycles`` (line 497), and
through it ``longest_wait``, ``wait_writable``, ``wait_drained``, ``wait_loaded``,
``wait_status_beats``, ``wait_out_beat``, ``hold_status`` and the waits of the race, held
status and table switch trials; the throughput bound (line 1206), the gaps of the stop run
(line 1281), and the search limit and verdict of the handoff run (lines 1799 and 1852).
The AHB time-out (line 315), the 200-cycle status waits, ``COUNT_WINDOW``, the handshake
steps, the 40-read calibration and the watchdog concern the fabric side or the crossings,
and do not depend on the unit count.

Six delays are fixed in core cycles and place a reset or an access relative to a decode.
At two units a decode takes half as long, so the resets were checked with a copy of the
testbench that prints the sequencer's state at every reset (a diagnosis copy, not
committed). All still land where their runs intend:

===========  ====================================  ===============================================
Line         Delay                                 Where it lands at two units
===========  ====================================  ===============================================
1331         core reset 300 to 900 cycles after    iteration 1, slot 11, of a two-iteration
             the third load                        codeword (2,304 cycles)
1398         fabric reset 320 to 600 cycles into   iteration 1, slot 7, in-use set
             a decode
1501         both resets 100 to 1,500 cycles       iteration 1 of a decode in all three trials
             after two loads
1970         200 cycles, then 41 refused writes    about 700 cycles into a three-iteration
             and a STATUS read                     decode of 3,456 cycles (counted from the
                                                   transfers, not printed)
1293-1295    stalls of 100 to 1,500 cycles         the opening of a slot waits for output space
                                                   in 20,936 cycles of the run
2480-2483    a gap of 2,000 cycles                 the reset follows the last beat, as at one unit
===========  ====================================  ===============================================

Line 492 passes ``decode_cycles(31)``, a count of core cycles, as a number of fabric cycles
to ``wait_status``. The wait is then 2.65 times longer than meant, at either unit count,
and no run depends on it. No window was found that keeps its one-unit value, so nothing
of finding U2 is left in the testbench. The race trials of the retable run see both
outcomes at two units (decoded up to trial 6, waited from trial 7), and with
``tests/faults/start_without_enable.patch`` applied to the two-unit copy the run fails in
trial 6 (``retable: output while the code table was writable``), which is the cover that
finding U2 asks for. The sample fault was not run at two units.

Resets and samples
==================

The requirements' reset cases are covered at two units by these runs of the bench:

================  ======================================================================
Run               Resets, and what the run prints
================  ======================================================================
every run         both resets from the start, the first access presented during reset and
                  taken in the first cycle after it
core_reset        core reset alone in decode, in output and with an output beat held, each
                  four core cycles long (the shortest), asserted and released between
                  edges; a core reset held over a whole sample; prints the counters and
                  ``8 codewords checked``
fabric_reset      fabric reset alone in mid-decode, with table writes refused until the
                  codeword leaves (``216 table writes refused while codeword 1
                  finished``), then idle fabric resets with a table write, a sample and a
                  CTRL write in the first cycle after
reset_sweep       both resets together in traffic, core then fabric, fabric then core; the
                  enable handshake with a reset 0 to 11 core or 0 to 4 fabric cycles after
                  the write; the counter handshake with a reset 0 to 27 core or 0 to 11
                  fabric cycles after a status beat (one counters line each)
sample            a sample in a core reset, a fabric reset in a sample's data phase, a
                  sample in the first cycle after a fabric reset, and the sweep of the
                  sample edge (done and fail increments before, on and after the edge in
                  3, 2 and 6 trials)
framing           core resets with the source running on, before a held last beat and
                  after a codeword's last beat
retable           enable cleared and the table written while a last beat arrives, over 12
                  phases
================  ======================================================================

``make dual-reset-bench`` runs ``tests/resets/run.sh`` on the two-unit copy
(``RESET_SRC``, ``RESET_DESIGN`` and ``RESET_OUT`` choose the copy, its design file and the
output folder, and the script refuses a design file whose RTL lies outside the copy, seen
to fail with ``eco/design.json`` on build/dual/src). It gave the expected nine results in
2 min 14 s, and the done-synchronizer mutant differs from the patched RTL only inside the
interface's open window::

   build/dual/src: COLUMN_UNITS = 2
   release phase 717 ps: pass, expected pass
   done_sync phase 717 ps: pass, expected pass
   kept_count phase 717 ps: fail, expected fail
   ...
   done_sync phase 1333 ps: offset 2: beat 2.360 ns after fab_rst_n fell, in the open window, DONE_COUNT 0, FAIL_COUNT 0
   done_sync phase 2101 ps: offset 5: beat 5.192 ns after fab_rst_n fell, in the open window, DONE_COUNT 0, FAIL_COUNT 0

The offsets at which the two differ move with the unit count (3 and 4 at 717 ps, 2 to 4
at 1,333 ps, 3 to 5 at 2,101 ps, against 2 to 4 at every phase with one unit), all in
the open window. ``make reset-bench`` gave release 1.1's nine results and offsets as
before.

Coverage and mutants
====================

``signoff run signoff/ldpc_decoder_dual.toml --only coverage,mutants -j 4 --out
build/signoff_dual_mut`` (default draw) passed in 11 min 26 s::

   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 684 s

==================  ====================  =========================
Figure              two units             release 1.1 (release_1_1)
==================  ====================  =========================
lines               99.44%, 892 of 897    not recorded
branches            98.17%, 268 of 273    not recorded
mutants, all        28 of 30              30 of 30
mutants, control    20 of 20              19 of 20
==================  ====================  =========================

Two of the control mutants were caught by hanging the ahb run, and one more was proved
equivalent. The unreached branches are release 1.0's four and one new one,
``sequencer.sv`` line 504, the fetch of a slot's second block column at t = 60, which only
the one-unit schedule takes.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Survivor
     - Mutant
     - Answer
   * - 20
     - ``check_crossbar.sv`` line 68, bank 3: bit 35 of the entries taken from port 0 is
       inverted when port 1 does not route to bank 3
     - Proved equivalent (``bank3_entries``)
   * - 29
     - ``output_formatter.sv`` line 176, bit 4 of the next ``reserved`` inverted
     - Caught by a better test, ``dual/tb.patch``, below

Survivor 20 changes the crossbar's entries for bank 3 only in cycles in which no port
routes to bank 3, because port 0's block row is never 3. The bank takes its entries only
in its merge cycle. ``bank3_entries`` is the miter of release 1.1's proof of survivor 16,
now with one column unit per unit (``crossbar_miter.sv``), and compares bank 3's entries
only in the bank's merge cycles (``MERGE_CYCLE_ENTRIES``). It passed in 13 s, and its
control, which inverts the bit when port 1 does route to bank 3, failed at step 87.

Survivor 29 keeps ``reserved`` right modulo 16 and flips its bit 4 in every cycle. Where
the true count is 8 or less it can hold an opening for one more cycle, which delays the
output but keeps every beat, and where the true count is 16 it lets a slot start into a
full buffer. No run of the bench reserves all 16 entries: the opening waits for space in 20,936 cycles
of the backpressure run, but always with at most 15 reserved. The change adds a
third phase to the backpressure run, with runs of dec_ready of one to eight cycles
between stalls of 130 to 300 cycles. It reserves all 16 entries in 6,315 cycles, and the
mutant, simulated on RTL without the formatter's assertions as the mutants check reads
it, overwrites unsent beats::

   backpressure: codeword 0 beat 56: expected 0 6a59c4957e96a74c, got 0 abe0e298e3d01a63, core cycle 71922
   BENCH FAIL

With the change, all twelve runs pass at two units (17.4 s together) and on release 1.1's
one-unit copy (27.2 s), with 1152.00 and 2304.00 iteration cycles. Release 1.1's
testbench stays as released, so the change is ``dual/tb.patch``, which make applies to
the two-unit copy after ``eco/tb.patch``. The default draw was then run again on the
copy with it (``--only lock,design,bench,coverage,mutants --out build/signoff_dual_mut2``,
commit 2ed591d with the patch added)::

   PASS  bench        16 of 16 items passed, 71 s
   PASS  mutants      2 of 2 items passed, 474 s
         note: survivor 20 (all): ../../var/cache/ldpc_build/dual/src/rtl/check_crossbar.sv:68: bit 35 ...

Survivor 29 is caught, and survivor 20, proved equivalent, is the one left (29 of 30).

Release 1.x's survivor 96 and its twin were not drawn. At two units both are visible:
unit B fetches a cycle after unit A, so the mutant's word register of unit A loads unit
B's word. A copy of the two-unit RTL with either mutant fails the workload run at its
first beat (``codeword 0 beat 0: expected 0 8a098dad9c7c82f4, got 0 278d2cb8586a9a32``).

Other draws
===========

The draws of release 1.1's record were repeated at two units on the same sources
(``--only mutants --seed N -j 4``, each with its own ``--out`` folder). The bars are met in
each:

=====  ============  ============  ===================  ==================================
Seed   All           Control       Time                 Survivors
=====  ============  ============  ===================  ==================================
2      26 of 30      19 of 20      18 min               1, 7, 8, 11, 98
3      30 of 30      18 of 20      12 min               92, 99
4      29 of 30      19 of 20      14 min               9, 110
=====  ============  ============  ===================  ==================================

Survivors 1, 98 and 92 are release 1.1's, answered at two units by ``decode_flag``,
``kill_write`` and ``in_use_idle`` above, and 99 is release 1.1's survivor 100, which
``make dual-reset-bench`` covers. The other five are new and are not answered:

- 7, ``smallest_four.sv`` line 16 in unit A's second port, bit 4 of element 1's deviation
  read as 0 in a compare: a twin of release 1.1's survivor 7, on another element, which
  the case ``deviations`` does not reach. It needs a case of its own.
- 8, ``extra_column.sv`` line 53 in unit B, bit 3 of the extra column stuck at 0 where
  neither of the two smallest entries gives a candidate. It needs a case of its own.
- 11, ``symbol_select.sv`` line 26, bit 71 of unit B's ``current`` inverted at the
  register output, which the hold feeds back, so the bit toggles between loads. A word's
  ten symbols are read in consecutive cycles after its load, so the mutant most likely
  reads the right value at every use. That is not proved.
- 9, ``output_formatter.sv`` line 180, bit 0 of ``reserved`` inverted in ``space_ok``, a
  relative of survivor 29: the new phase of the backpressure run (``dual/tb.patch``)
  catches it as well (``codeword 0 beat 103`` differs in a copy without the formatter's
  assertions).
- 110, ``ahb_regs.sv`` line 259, the table write enable taken without ``accept`` for the
  entry that ``check_index`` names. Not worked through.

Proofs at two units
===================

``make dual-proofs`` runs ``make proofs`` with ``PROOF_RTL`` = build/dual/src/rtl and
``PROOF_OUT`` = build/dual/formal, then ``tests/formal/dual_survivors.sh`` for the two
proofs of this record. Each .sby file is run from a copy that reads the two-unit RTL, and
the script fails when such a copy still reads a file outside the two folders (seen to fail
on a .sby file that reads tb/).

The run of commit cae267c took 51 minutes on one core. Every task ran on the two-unit RTL,
from a start of zeros with the shortest reset as at one unit:

=====================================  =====================  ==========================================
Task                                   Result (control)       At two units
=====================================  =====================  ==========================================
``summary_order``                      pass, 4 s (fails)      applies unchanged, one bank
``word_schedule`` ``covered``          pass, 1 s (fails)      applies
``word_schedule`` ``ready``            **fails**, step 314    does not apply, see below
``channel_word``, four tasks           **error**              does not apply, see below
``kept_order``, six steps              pass, 4 to 96 s        applies unchanged, ``smallest_four``
                                       (four fail)            alone
``entry_route``                        pass, 19 s (fails)     applies, both units
``old_route``                          pass, 6 s (fails)      applies, both units
``copy_history``                       pass, 265 s (both      applies with the plan invariants of two
                                       fail)                  units
``decode_flag``                        pass, 17 s (fails)     applies
``in_use_idle``                        pass, 5 s (fails)      applies
``port0_row``                          pass, 9 s (fails)      applies, both units' routes
``syndrome_route``                     pass, 11 s (fails)     applies, both units' routes
``output_pass``                        pass, 564 s (fails)    applies
``kill_write``                         pass, 495 s (fails)    applies
``bank3_entries``                      pass, 13 s (fails)     survivor 20 of this record
``one_half``                           pass, 1 s (fails)      ``sequencer.sv`` line 504
=====================================  =====================  ==========================================

Each control failed on the assertion that its one-unit run failed on (``first_held`` for
both ``fresh_copies`` controls, at steps 15 and 25, and ``old_written`` and
``build_written`` for those of ``copy_history``). ``make dual-proofs`` therefore ends in a
failure, from ``word_schedule`` ``ready`` and ``channel_word``, and these stay as listed
misses.

Two harnesses were written for one unit and were changed to follow the unit count, with
the properties left as they were. In ``copy_history`` the invariant that the next slot is
planned only late in the slot held position 124 of 128, and with two units the slot has 64
positions and is planned at 60, so the induction failed on ``nxt_late``; both block
columns of a slot now also take the same positions. ``crossbar_miter`` fed only unit A's
route through a column unit and left unit B's free. At one unit both elaborate to the same
logic as before, and ``copy_history``, ``port0_row``, ``syndrome_route``, ``output_pass``
and ``kill_write`` were run again there and pass, with their controls failing.

``ready_at_use`` says that a unit's word still stands on the macro output at its use. With
two units unit B fetches from the same macro a cycle after unit A, so unit A's word has
left the output before the first use, and the property fails at step 314, the first use
after the start. The property, and with it the argument of survivor 96, holds only for one
unit, and the survivor is visible at two units (section Survivors). ``channel_word``
rests on that property, and its harness does not elaborate at two units (read_slang stops
on a duplicate cell name from the labelled assertion ``word_held`` inside a loop over the
units). Neither was changed, since the mutants they answer are caught at two units.

Not run or not covered
======================

- The gate-level, layout and faults checks of ``signoff/ldpc_decoder_dual.toml`` were not
  run here (they are in run dual_signoff_1 and the release run).
- Survivor 96 and its twin are answered at two units by simulation, not by proof, and
  nothing is proved of the channel word schedule at two units.
- Survivors 7, 8, 11 and 110 of the other draws have no answer yet. 9 and 29 are caught
  by ``dual/tb.patch``.
- The specification's section Unreached logic of release 1.0 still says that only the
  one-unit build was proved.
