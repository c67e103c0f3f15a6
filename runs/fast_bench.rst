======================================
Release 2.1 bench, mutants and proofs
======================================

The speed grade's copy (``make fast-src``: release 2.0's copy with ``fast/tb.patch``
added, under build/fast/src) was run through the sign-off's bench, coverage and mutants
checks with ``fast/design.json``, which sets core_clk to 833 ps. Its RTL is release 2.0's
copy unchanged (``diff -r`` of build/dual/src/rtl and build/fast/src/rtl finds no
difference), so only the testbench and the clock differ from run dual_bench. Every run
was on a machine shared with the layout flow, within four cores.

Bench at 833 ps
===============

The first run, on commit 590917a with release 2.0's testbench and no patch of its own
(``signoff run signoff/ldpc_decoder_fast.toml --only lock,design,bench -j 4 --out
build/signoff_fast_bench``), failed in one run::

   FAIL  bench        15 of 16 items passed, 40 s
           fail run/test=reset_sweep,phase_ps=333,seed=7: BENCH FAIL
   reset_sweep:   core reset 0 cycles after a status beat: samples and DONE_COUNT 0 + 2,
   FAIL_COUNT 0 + 0, expected 3 to 3 and 0 to 0

The counter trial sends a codeword and pulses the core reset 0 to 27 core cycles after its
status beat. The done request rises one core cycle after the beat, and the first core edge
after core_rst_n falls clears it, so in trial 0 it is high for one or two core cycles. The
fabric samples it every 2.5 ns and sees it only if one of its edges falls in that time.
The interface (section Resets) leaves such a codeword counted or not, but the testbench's
counter check demanded the count for every beat outside a fabric reset. At 943 ps the
clocks' phase happened to put a fabric edge inside the pulse, and at 833 ps it does not.
Note also that 2,500 ps is 3 x 833 + 1 ps, so the fabric edge moves only 1 ps against the
core edges per fabric cycle, and a short window sees nearly the same phase from one trial to
the next.

``fast/tb.patch`` records every fall of core_rst_n, and the counter check now leaves open a
status beat sent less than one core period plus one fabric period before such a fall,
which is the longest time for which the fabric can miss the request (the interface's
"about 4 core cycles" at 833 ps). Trials 0 and 1 (resets 1.85 and 3.19 ns after the beat)
fall in that window. Trial 0 now reads 0 + 2 and passes, and trial 1 and all later trials
were counted. The check was seen to fail once, on a copy of the RTL whose done
request rises four core cycles late (``core reset 2 cycles after a status beat: ...
expected 3 to 5``). Release 2.0's testbench stays as released, and its pass at 943 ps rests
on the same phase luck.

With the patch (commit 6d87d94) the bench passes, with the figures of release 2.0::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 32 s
   figures: bench_iteration_cycles=1152 bench_column_units=2

   iteration cycles over 9 codewords at the limit of 2
   FIGURE iteration_cycles 1152.00
   FIGURE column_units 2

The twelve runs take 17.7 s of simulation together. Every window and bound of the
testbench that depends on the core period was checked at 833 ps with a diagnosis copy that
prints the sequencer's state at each reset and at each handshake edge (not committed), with
the same copy at 943 ps beside it:

==========================  ================================  =================================
Window or delay             943 ps                            833 ps
==========================  ================================  =================================
core reset in decode,       iteration 1 slot 11, output beat  iteration 1 slot 17, output beat
in output, with output      40, output beat 8 (held)          48, output beat 48 (held)
held (core_reset)
fabric reset 320 to 600     iteration 1 slot 7, in-use set,   iteration 1 slot 7, in-use set,
cycles into a decode        216 table writes refused          190 table writes refused
both resets in traffic      iteration 1, slots 3, 1 and 7     iteration 1, slots 3, 1 and 7
(reset_sweep)
enable handshake, reset 0   REQ and ACK seen as 00, 01, 11    00, 01, 11 when setting and
to 11 core cycles after     when setting, 11, 00 when         11, 10, 00 when clearing
the write                   clearing
counter handshake, reset 0  request alone in trials 0 to 3,   request alone 0 to 5, both 6,
to 27 core cycles after     both 4, acknowledge alone 5 to    acknowledge alone 7 to 11,
the beat                    11, idle from 12                  idle from 12
race trials (retable)       decoded 0 to 6, waited 7 to 11    decoded 0 to 8, waited 9 to 11
sample sweep                dec_ready 3 to 13 cycles in,      4 to 14 cycles in, before, on
                            before, on and after the edge     and after the edge in 3, 3 and
                            in 3, 2 and 6 trials              5 trials
handoff turn                2,300 cycles                      2,300 cycles
STATUS read after 200       iteration 1 slot 11               iteration 1 slot 12
cycles and 41 refused
writes (ahb)
==========================  ================================  =================================

The windows counted in core cycles land as at 943 ps, and those counted in fabric cycles
shift by at most one slot. The sample sweep's centre is computed from the period and stays
on the edge. The phase_ps values place the first fabric edge (phase_ps + 0.7) ps after a
core edge modulo 833 ps, and with the drift of 1 ps a fabric cycle each run passes every
offset at least five times (10.6 to 147.7 us a run, 2.08 us a sweep). Core edges fall on
whole and half picoseconds at 833 ps too (416.5 ps half period), so the 0.2 ps offset still
keeps the fabric edges off them.

Survivors of release 2.0's draws
================================

Seeds 2 and 4 were drawn again on the speed grade's copy with the testbench of commit
4be2e22 (``--only mutants --seed N -j 4``, with ``-j 3`` for seed 4). They give release
2.0's survivors: seed 2 caught 26 of 30 and 19 of 20 in 15 min 31 s, with survivors 1, 7,
8, 11 and 98, and seed 4 caught 30 of 30 and 19 of 20 in 12 min, with survivor 110 only
(9 is caught since ``dual/tb.patch``). The mutant text comes from ``mutants/mutants.csv``,
and the compare or entry that a mutant hits was read from the cells around its select bit
in ``mutants/mutated.v``.

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - Seed
     - Survivor
     - Mutant
     - Answer
   * - 2
     - 7
     - ``smallest_four.sv`` line 16, unit A port 1: bit 4 of element 2's deviation read as 0
       in its compare with element 4
     - Test: case ``units`` in the vectors run
   * - 2
     - 8
     - ``extra_column.sv`` line 53, unit B port 0: bit 3 of element 8's value cleared where
       neither of the two lowest entries gives a candidate
     - Test: case ``units`` in the vectors run
   * - 2
     - 11
     - ``symbol_select.sv`` line 26, ``current[191]`` (unit B, bit 71, the sign of symbol
       5's fourth bit LLR) inverted at the register output
     - Proved invisible at the column units (``symbol_hold``)
   * - 4
     - 110
     - ``ahb_regs.sv`` line 259, ``accept && !check_limit`` stuck at 1 for entry 62, so
       TABLE[62] loads the write data bus in every cycle in which ``check_index`` is 62
     - Test: the ahb run's table write, unmapped write and read-back of every entry
   * - 2
     - 1, 98
     - release 1.1's survivors
     - ``decode_flag`` and ``kill_write``, run again on this copy (section Proofs, reset
       bench and faults at 833 ps)

Survivor 7 is release 1.1's survivor 7 in unit A alone, so it changes half the columns,
and the case ``deviations`` no longer shows it. Survivor 8 lowers an element with no
candidate in the two lowest entries by 8 where that bit is set, most often the missing
value 31 to 23. ``tests/survivors/gen_units.py`` draws codewords at twice the usual LLR
scale between 4.5 and 5 dB, as for the case ``deviations``, and keeps one that the model
decodes differently under each mutant. A faulty sort leaves the column's entries unsorted,
which the model's own merge and extra column would sort again, so for survivor 7 the
script models both as the RTL has them (ranks from the pairwise compares, and the first
entry with a candidate). With that model the two codewords that the plain model had chosen
decode alike, as they do in the RTL, and the codeword kept (draw 1543 of seed 301)
decodes differently. Survivor 8 needs no such model (draw 35). On the mutated netlists of
the seed 2 run with the new testbench (``+signoff_mutant=N``, run ``test=vectors``)::

   mutant 7: vectors: codeword 13 beat 94: expected 0 bbc3d2a7231dd597, got 0 bbc3d2a72a1dd597
   mutant 8: vectors: codeword 14 beat 19: expected 0 071b00c317a7a0f5, got 0 071b00c117a7a0f5

The same netlist with no mutant passes (15 codewords).

Survivor 11 keeps a toggling bit: the hold feeds the inverted output back, so after a load
the bit reads inverted, true, inverted and so on in alternate cycles. The sequencer blocks
issue only at the opening of a slot, so a decoding column reads symbol 5 exactly five
cycles after its word's load, when the bit reads true. ``symbol_hold`` runs the sequencer
with free inputs, and the release and the mutant ``symbol_select`` on one free channel word
bus, and proves that the LLR of every unit is equal in every cycle in which ``unit_valid``
marks a decoding column. It passed in 22 s (abc pdr, from a start of zeros with the
shortest reset), and its control, the same change on bit 59 (symbol 4), failed at step 17.
``make fast-proofs`` runs ``tests/formal/dual_survivors.sh`` on the speed grade's copy,
and ``make dual-proofs`` runs the same script on release 2.0's copy, where the task passed
in 15 s. Output-only columns are not decoding columns and may take another LLR in the
mutant. Their decisions are pushed out unsent by the next codeword's first iteration
(section Output-only pass of the specification), which is read off the RTL as for release
1.1's survivor 23, not proved.

Survivor 110 changes TABLE[62] only after a guarded write of entry 62 and before the next
guarded write, and only where the data bus then carries other data. No run left entry 62
as the last guarded write. The ahb run now writes every entry, then an unmapped address
with the inverted data, then reads the entry back. On the mutated netlist of the seed 4
run::

   ahb: TABLE[62] reads 0000080b after a write of it and an unmapped write, expected 00000734

Mutants and coverage
====================

Coverage and the default draw were run on commit 6d87d94 (``signoff run
signoff/ldpc_decoder_fast.toml --only coverage,mutants -j 4 --out
build/signoff_fast_mut``, 10 min), then seeds 2, 3 and 4 (``--only mutants --seed N -j 4``,
each with its own ``--out``)::

   PASS  coverage     3 of 3 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 596 s
           note: survivor 20 (all): ../../var/cache/ldpc_wt_bench/fast/src/rtl/check_crossbar.sv:68: bit 35 ...

=======  ================  ================  ==============================  ======
Seed     Release 2.0       Release 2.1       Survivors after, and answer     Time
=======  ================  ================  ==============================  ======
default  29/30, 20/20      29/30, 20/20      20 (``bank3_entries``)          10 min
2        26/30, 19/20      28/30, 19/20      1 (``decode_flag``), 11         15 min
                                             (``symbol_hold``), 98
                                             (``kill_write``)
3        30/30, 18/20      30/30, 18/20      92 (``in_use_idle``), 99        10 min
                                             (``make fast-reset-bench``)
4        29/30, 19/20      30/30, 20/20      none                            8 min
=======  ================  ================  ==============================  ======

The figures are caught over drawn, for all logic and for control logic, and release 2.0's
are those of run dual_bench. Survivors 7, 8 and 110 are caught, and no new survivor
appeared. Lines are 99.44% (892 of 897) and branches 98.17% (268 of 273), release 2.0's
figures, with the same five unreached places (release 1.0's four and ``sequencer.sv`` line 504).

Proofs, reset bench and faults at 833 ps
========================================

The other survivors' answers were run again on the speed grade's copy. ``make
fast-proofs`` passed (``bank3_entries`` 7 s, ``one_half`` 1 s, ``symbol_hold`` 22 s, each
control failing). ``tests/formal/survivors.sh`` with ``PROOF_RTL`` = build/fast/src/rtl and
``PROOF_TASKS`` set gave ``decode_flag`` pass in 9 s, ``in_use_idle`` pass in 3 s and
``kill_write`` pass in 267 s, with each control failing (``kill_write_control`` after 508 s).

Survivor 99 is release 1.1's survivor 100, whose answer is a simulation in time, so it was
run at 833 ps. ``tests/resets/run.sh`` runs its bench at 943 ps, and ``make
fast-reset-bench`` (``tests/survivors/done_reset_fast.sh``) runs the same three builds
again at the design file's period. Both give the nine expected results, and at 833 ps the
mutant differs from the release only inside the interface's open window::

   done_sync at 0.833 ns, phase 717 ps: offset 2: beat 2.085 ns after fab_rst_n fell, in the open window, DONE_COUNT 0, FAIL_COUNT 0
   done_sync at 0.833 ns, phase 717 ps: offset 4: beat 3.753 ns after fab_rst_n fell, in the open window, DONE_COUNT 0, FAIL_COUNT 0

The two bench faults of ``signoff/ldpc_decoder_fast.toml`` were applied by hand to copies
of the speed grade's RTL and run at 833 ps with the testbench of commit 6d87d94. Both fail
their runs as the configuration expects: ``start_without_enable`` in race trial 8
(``retable: output while the code table was writable``, trial 6 at 943 ps), and
``sample_drops_event`` in the sweep (``sample trial with dec_ready 7 core cycles into 3
reads: DONE_COUNT 0 before, 1 events, 0 early, sample 0, count 0 after``).

Not run or not covered
======================

- The sign-off's faults check was not run. Its layout faults need the speed grade's
  layout, which is not part of this work, and its two bench faults were run by hand as
  above.
- Gate-level simulation, equivalence and every layout check of the speed grade were not
  run here.
- Release 2.0's testbench still demands the count in the counter trial at 0 cycles. Its
  pass at 943 ps depends on the clocks' phase, and it stays as released.
- ``fast/tb.patch`` changes the counter check as well as adding cases, because the check
  was stricter than the interface at 833 ps.
- For survivor 11 the step from equal LLRs of decoding columns to the ports, and the
  output-only columns, are read off the RTL, not proved. The survivors' other proofs run
  from a start of zeros with abstract macros, as at release 2.0.
- The clock phases were not swept. Each run keeps its phase_ps, and the 1 ps drift a
  fabric cycle moves the offset through every value within a run.
- ``make dual-proofs`` as a whole (51 minutes) was not run again, only
  ``tests/formal/dual_survivors.sh`` on release 2.0's copy. Its known failures from run
  dual_bench (``word_schedule`` ``ready`` and ``channel_word``) stand.
