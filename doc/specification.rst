==========================
ldpc_decoder specification
==========================

Design
======

ldpc_decoder is a soft-decision decoder for one quasi-cyclic non-binary LDPC code over
GF(16), built as a flat ASAP7 hard macro for a 1.06 GHz core clock. A codeword has 2,304
symbols and carries 1 KB of payload. Decoding is column-layered trellis min-max. One
column unit takes one symbol column per cycle, forms its two messages from the summaries
of its checks, updates the symbol and hands its four smallest deviations back to the
check banks, which merge them into the running summaries. An iteration therefore takes
2,304 cycles. The RTL also builds with two column units (1,152 cycles an iteration), and
section Sizing gives the reason for one. The summaries are held in four check banks of two 64x64 register-file
macros, and the channel data in two 256x128 SRAM macros used as a ping-pong pair, so the
next codeword loads while the current one decodes. Decoding stops early when every check
is satisfied. The shifts and coefficients of the code are loaded through an AHB-Lite port
on a fabric clock that is asynchronous to the core clock.

Ports, streams and registers are specified in the ldpc_decoder interface document, and
the views and budgets for chip assembly in the ldpc_decoder integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``ahb_regs``
     - AHB-Lite slave on ``fab_clk`` with control, status, LIMIT, the 72-entry code
       table and the codeword counters
   * - ``channel_loader``
     - Packs 96-bit input beats into channel words, applies the framing rules and owns
       the ping-pong state
   * - ``channel_buffer``
     - Two ``sram_256x128`` wrappers, with a fetch port and a word register for each
       unit that holds the next word of the unit's column stream
   * - ``symbol_select``
     - Holds the unit's current channel word and picks the column's symbol from it
   * - ``sequencer``
     - Slot, offset and iteration counters, serpentine order, the slot's table entries
       in registers, stop verdict, kill, codeword hand-off and the output-only pass
   * - ``column_unit`` (``COLUMN_UNITS`` instances, one in this build)
     - Intrinsic expansion, extra column, message formation, permutations, variable
       update, decision and the four smallest deviations of each port
   * - ``check_bank`` (four)
     - Two ``sram_64x64_1r1w`` wrappers, the read of both copies at issue, the carried
       copy, write-back forwarding with its side register, the summary merge and the
       write of the copy being built
   * - ``check_crossbar``
     - Routes each bank's old copy to the unit port that the slot's row pattern names,
       and each port's deviations and syndrome term back to its bank
   * - ``decision_store``
     - The 2,304 decisions in flip-flops, one block of 64 per block column
   * - ``output_formatter``
     - Payload reorder, status beat, ``dec_`` stream and the counter requests
   * - wrappers
     - ``clock_gate``, ``sync_bit``, ``reset_sync`` and the two SRAM wrappers

The summary merge is part of ``check_bank`` and not of ``column_unit``. The merge of one
column must see the write of the column just before it on the same check, so the loop
from the write-back register through forwarding and merge back to the write-back register
closes in one cycle. In the bank this loop stays local. In the column unit it would cross
the wire-limited centre of the block twice. The unit therefore sends its four entries and
its syndrome term for each port to the bank, and the carried copy never leaves the bank.

Code structure
==============

Arithmetic is in GF(16) with the polynomial x^4 + x + 1 (0x13). An element is a 4-bit
integer whose bit i is the coefficient of alpha^i. Addition is the bitwise XOR, written
``^`` below, and ``a * b`` is the carry-less product reduced by 0x13.

A codeword has 36 block columns j = 0 to 35 of 64 symbols, and symbol n = 64j + t lies at
offset t of block column j. Block columns 0 to 31 (symbols 0 to 2047) are the payload and
block columns 32 to 35 the parity. The 256 checks form four block rows r = 0 to 3 of 64
rows, and check c = 64r + row.

Every block column meets two block rows, each through a 64x64 circulant, so there are 72
circulants. Circulant k = 2j + i belongs to port i (0 or 1) of block column j, with a
6-bit shift s_k and a nonzero coefficient h_k. Symbol 64j + t meets row (t + s_k) mod 64
of the block row of port i, with coefficient h_k. A check is satisfied when the sum of
h_k * x_n over its symbols is 0. Column weight is 2 and row weight is 18.

Base structure
--------------

The assignment of block columns to block rows is fixed in the RTL (``rows_of`` in
``ldpc_pkg``), and only the 72 shifts and coefficients are loaded, as TABLE[k] for
circulant k. Block columns are taken in pairs. Slot p = 0 to 17 holds block columns 2p
and 2p + 1, and their block rows depend on p mod 6. With two units, unit A takes block
column 2p and unit B block column 2p + 1.

=========  ====================================  ====================================
p mod 6    rows of block column 2p               rows of block column 2p + 1         
=========  ====================================  ====================================
0          0, 1                                  2, 3
1          2, 3                                  0, 1
2          0, 2                                  1, 3
3          1, 3                                  0, 2
4          0, 3                                  1, 2
5          1, 2                                  0, 3
=========  ====================================  ====================================

The lower row of each pair is port 0 and the higher one port 1. The four circulants of a
slot fall in four different block rows, so with two units every bank serves exactly one
column in every cycle and, over the six patterns, every bank feeds both units. With one
unit the two block columns of a slot use two banks each in turn. Since (t + s_k) mod 64 runs
over all 64 rows as t does, each check meets exactly one column in each slot. The slot
number therefore identifies the column within a check, and it is the column position
stored with each deviation.

Slot schedule
=============

The sequencer issues one slot at a time. The column unit takes block column 2p for
t = 0 to 63 and then block column 2p + 1 within slot p, so an iteration is 18 slots of
128 cycles, 2,304 cycles in all. Slots run upward (0 to 17) in odd iterations and downward (17 to 0) in even ones,
and the first iteration of every codeword is iteration 1. The slot that ends an iteration
opens the next one. Every check is met in that slot, at the same offset in both
iterations, so a check is read for the new iteration exactly 128 issued columns after its
last read in the old one. This distance removes the read-after-write hazard at
iteration boundaries without bubbles. Two banks are used in each cycle, and the stored
position is p for both block columns of the slot.

With two column units (``COLUMN_UNITS`` = 2) both units step t = 0 to 63 together within
a slot, one column each per cycle, in the same slot order. An iteration is then 18 slots
of 64 cycles (1,152 cycles), all four banks are used in each cycle, and the distance at an
iteration boundary is 64 issued columns.

Algorithm
=========

The RTL and the reference model implement the rules of this section exactly, so results
are bit-exact. Reliabilities are 5-bit unsigned values, and sat31 saturates a sum at 31.
Normalization needs no minimum search, because every vector that is stored or sent is
taken relative to a reference element whose value is 0.

Intrinsic reliabilities
-----------------------

A symbol arrives as four bit LLRs l_0 to l_3 in 3-bit two's complement (-4 to 3), a
positive value favouring 0. The hard bit b_i is 1 when l_i < 0, and d = sum of b_i * 2^i is
the hard decision. The intrinsic reliability L(x) of element x is the sum of the
magnitudes of l_i over the bits i that are set in x ^ d, so L(d) = 0 and L never exceeds
16.

Summary copies
--------------

The summary of a check is a 64-bit copy with four entries and the syndrome symbol beta.
Each entry is one deviation of one column of the check.

================  =====================================
Bits              Field
================  =====================================
[14k+13:14k+9]    slot of entry k (k = 0 to 3)
[14k+8:14k+5]     check element of entry k
[14k+4:14k]       reliability of entry k
[59:56]           syndrome symbol beta
[63:60]           0
================  =====================================

Entries are kept in ascending order of the key (rel, slot, elem), with rel most
significant. In the empty copy every entry is all ones (slot 31, element 15, rel 31) and
beta is 0. No real entry has slot 31, so an empty entry sorts after every real one.

Each check has two copies at one address, one in each macro of its bank. One is the old
copy, the last complete iteration's, and the other is the copy being built. Macro old_sel
holds the old copy and macro build_sel = 1 - old_sel the copy being built, and the roles
swap at every iteration, so a write goes to one macro only.

Message formation
-----------------

Column n at slot p forms one message for each of its two checks, from that check's old
copy with entries (r_k, e_k, s_k), k = 0 to 3, and syndrome beta. h is the coefficient of
the column at that check.

1. Entry k is valid when s_k differs from p, so the column's own deviations are left out.
2. The extra column gives extra(0) = 0. For y other than 0 the candidates are r_k of
   every valid entry with e_k = y, and max(r_j, r_k) of every pair j < k of valid entries
   with s_j different from s_k and e_j ^ e_k = y. extra(y) is the least candidate.
3. An element with no candidate reads min(31, r_3 + K_MISSING), where r_3 is the
   reliability of stored entry 3 whether or not that entry is valid, and K_MISSING = 1.
4. The message is R(x) = extra(h * (x ^ z_old) ^ beta) for x = 0 to 15, where z_old is
   the column's decision from the previous iteration.

A pair must come from two slots because one column changes one symbol. Element 0 needs no
change from the other columns, so extra(0) is fixed at 0, and a pair of equal elements,
which would sum to element 0, is never a candidate. An element without a candidate is less likely than every kept
deviation but not impossible, so it reads a small margin above the largest kept
reliability. A value of 31 there lets one wrong bit among equal LLRs flip its correct
neighbours (ldpc_decoder design review, row S1). K_MISSING is a package constant and can
be retuned from error-rate runs of the model, in which case the model, the test vectors
and the RTL change together.

The margin was chosen from the model's error-rate run (``python3 model/error_rate.py``,
100 codewords a level, LIMIT 10, channel scale 4). Each cell gives the frame error rate and
the mean number of iterations.

.. list-table::
   :header-rows: 1

   * - Eb/N0
     - K_MISSING 0
     - 1
     - 2
     - 3
     - 4
     - missing reads 31
   * - 4.5 dB
     - 0.73 / 9.59
     - 0.23 / 8.35
     - 0.99 / 9.98
     - 1.00 / 10
     - 1.00 / 10
     - 1.00 / 10
   * - 5.0 dB
     - 0.23 / 7.21
     - 0.01 / 5.73
     - 0.33 / 8.55
     - 1.00 / 10
     - 1.00 / 10
     - 1.00 / 10
   * - 5.5 dB
     - 0.04 / 4.58
     - 0.00 / 3.98
     - 0.00 / 5.18
     - 0.81 / 9.65
     - 1.00 / 10
     - 1.00 / 10

K_MISSING = 1 gains about 0.5 dB over 2. A failing codeword tends to get worse from one
iteration to the next, because four kept entries cannot hold every correction.

Step 4 combines an offset in the check domain with the permutation by the inverse
coefficient into the variable domain, in one lookup. The offset beta + h * z_old is the
syndrome of the check without the column's own term, which beta still holds from the
previous iteration.

In the first iteration of a codeword, R(x) = 0 for both checks, and neither the old copy
nor z_old is used.

Variable update and deviations
------------------------------

The column combines its intrinsic reliabilities with the two messages R0 (port 0) and R1
(port 1).

* APP(x) = sat31(L(x) + R0(x) + R1(x))
* Q0(x) = sat31(L(x) + R1(x)), sent to the check of port 0
* Q1(x) = sat31(L(x) + R0(x)), sent to the check of port 1
* z is the element with the least APP, ties going to the lower element

For port i, with Q = Q_i and coefficient h_i, deviation d = 1 to 15 has the reliability
dev(d) = max(0, Q(z ^ d) - Q(z)) at check element e = h_i * d. The four smallest are kept
by the key (dev, e), ties going to the lower check element, in ascending order. The
column's contribution to the check is these four entries, each {slot p, element e, rel
dev}, and the syndrome term h_i * z.

Deviations are taken against the a-posteriori decision z and not against the least
element of each outgoing message. beta is then the true syndrome of the decisions, and z
is the only state kept for a column. Q_i(z) need not be the least value of Q_i, which is
why a deviation is clamped at 0.

Merge and syndrome
------------------

The new copy holds the four smallest by (rel, slot, elem) of the carried copy's four
entries and the column's four, and beta_new = beta_carried ^ h_i * z. In the first slot of
every iteration the carried copy is the empty copy. Keys are unique within a check,
because a check meets one column per slot and a column's four elements differ. The result
therefore does not depend on the order of the columns, and the model may build each
iteration's copies from all 18 contributions at once, using the copies and decisions of
the previous iteration for every message.

Stopping
--------

After iteration it the codeword has converged if every one of the 256 checks has beta = 0.
Otherwise it stops unconverged when it = LIMIT, and iteration it + 1 runs when it is below
LIMIT. The output is z of the last iteration run. The status word reports the number of
iterations run, whether the codeword converged and how many checks have a nonzero beta
after the last iteration. Its layout is given in the ldpc_decoder interface, section
Output stream.

Pipeline
========

Cycle numbers count from a column's issue in cycle 0, the cycle in which its banks are
read. The sequencer decides each issue one cycle earlier. It reads the shifts,
coefficients and block rows of a slot's two block columns from the table into registers
once, when the slot opens, so no column reads the table itself. The pipeline never
stalls. Flow control acts only at issue, where a column that cannot go is replaced by a
bubble, and every later stage advances in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Cycle
     - Stage
     - Work
   * - 0
     - issue
     - Slot p and offset t for each unit, or a bubble. Each unit port addresses the
       bank of its block row at (t + s_k) mod 64, and both macros of the bank are read
       there (read edge at the end of the cycle). The unit (unit A with two) fetches
       its next channel word when t mod 10 = 0. The decision store compares the block columns in flight with
       the column's own.
   * - 1
     - read
     - The macros drive the word, and the bank registers it. A write-back match in
       cycle 0 or 1 is caught in the side register. With two units, unit B fetches its
       next channel word when t mod 10 = 0, and ``symbol_select`` takes the current word. The
       decision store counts the columns ahead and reads the 14 oldest entries of the
       column's block.
   * - 2
     - route
     - The crossbar registers the old copy (macro old_sel) for the unit port, and the
       bank registers the copy being built (macro build_sel, or forwarded data) as the
       carried copy. ``symbol_select`` picks the symbol, and the decision store selects
       z_old by the count.
   * - 3
     - U0
     - ``column_unit`` inputs are registered. Extra column and message offsets.
   * - 4
     - U1
     - Messages permuted into the variable domain, variable update.
   * - 5
     - U2
     - Decision z.
   * - 6
     - U3
     - Deviations by check element, relative to z.
   * - 7
     - U4
     - Four smallest deviations of each port.
   * - 8 to 11
     - U5 to U8
     - Results delayed to meet the merge cycle.
   * - 12
     - unit output
     - z_new, dev0, syn0, dev1 and syn1 leave the unit's output registers. The
       crossbar routes each port's entries and syndrome term to its bank by the unit's
       tag, registered at the end of the cycle, and the bank registers the merge-cycle
       forwarding match.
   * - 13
     - merge
     - The bank merges the entries into the carried copy, or into W's data on a match,
       or into the empty copy in the first slot, and loads the write-back register W.
   * - 14
     - write
     - W writes macro build_sel (write edge at the end of the cycle). Each live column
       pushes z_new into the decision store, and the sequencer counts the nonzero
       syndromes of an iteration's last slot.

The unit's latency is ``CU_LATENCY`` = 9. The split of work over U0 to U8 is that of the
current RTL and may move within the unit without changing its boundary. The fixed points
of the budget are issue in cycle 0, the registered read word in cycle 2, the unit input
in cycle 3, the unit output in cycle 12, the merge in cycle 13 and the write in cycle 14.
From the read edge at the end of cycle 0 to the write edge at the end of cycle 14 a column
takes 14 cycles, and this bound sets the forwarding window.

Unit boundaries
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Boundary
     - Signals
   * - ``column_unit`` inputs (cycle 3)
     - in_valid, in_tag, first_iter, slot, h0, h1, z_old, llr[11:0], old0, old1, all
       registered. in_tag (``TAG_W`` = 4) carries the banks of the unit's two ports and
       comes back as out_tag.
   * - ``column_unit`` outputs (cycle 12)
     - out_valid, out_tag, z_new, dev0[35:0], syn0, dev1[35:0], syn1, all registered.
       Entry k of devK is at [9k+8:9k] as {elem[3:0], rel[4:0]}, ascending by (rel,
       elem), and synK = h_K * z_new.
   * - ``check_bank`` merge inputs (cycle 13)
     - merge_valid, merge_dev and merge_syn, registered by the crossbar for each bank.
       kill, merge_first and merge_slot come from registers in the sequencer and are
       shared by the four banks.

Summary forwarding
==================

The write-back register W of a bank holds valid, address, build_sel and data, and drives
the write pins of the macro in its cycle. For every column from its read (cycle 0)
through its merge (cycle 13), the bank compares W with the column. When W is valid and
its address and build_sel equal the column's own, the column's copy being built takes
W's data.

The read word is registered only at the end of cycle 1, so a match in cycle 0 or 1 has
no carried copy to land in yet. The bank keeps one side register, a flag and 64 bits of
data, that captures W on such a match and replaces the build copy of the read word in
cycle 2. A match in cycle 2 takes W's data directly. In the merge cycle a match selects
W's data as the merge input. That match is known a cycle early, from the column and the
one a stage ahead of it, and is registered in cycle 12 to keep the one-cycle merge loop
short.

This rule catches every write that a column's read can miss.

* A write in the read's own cycle is missed by the read, because the macro returns old
  data when a read meets a write to the same address. The window therefore starts at
  cycle 0.
* A write by an earlier column on the same check lands in cycles 0 to 13 of the column
  only if that column was issued in the 14 cycles before it. A check meets one column
  per slot and a slot spans 128 issue cycles (64 with two units), so at most one such
  column exists, in the previous slot, across a slot boundary. One write-back register
  and one side register therefore carry every update that can fall in the window, and
  no two updates need ordering. An assertion in the bank checks that the side register never meets a
  second match.
* Columns on one check in consecutive cycles meet through the merge-cycle match, which
  keeps the merge loop at one cycle.
* At an iteration boundary the previous column on a check belongs to the other iteration
  and builds in the other macro, so build_sel never matches. Its write is at least 114
  cycles old (50 with two units) when the new iteration reads the check's old copy.

Bubbles only lengthen these distances, so no forwarding case depends on them. Each macro
takes one read and at most one write in every cycle, at iteration boundaries too.

Decision store
==============

The decision store keeps z of all 2,304 columns in flip-flops, in one block of 64
entries of 4 bits for each block column. With one unit all 36 blocks form one store. With
two units the 18 blocks of a unit's block columns stand beside that unit, block column
2p + u in block p of half u. Each block is a shift register that advances only when a
live column of its block column pushes, through its own clock gate. Every live column
pushes z_new in cycle 14, and the block drops its oldest entry. The columns of a block
column push once per iteration in offset order, so the entry that a push drops is the
same column's decision from the previous iteration.

At issue the columns ahead of a column have not all pushed, and its z_old lies at a
depth, counted from the oldest entry, equal to the number of live columns of the same
block column in stages 1 to 13 (0 to 13). A column in stage 14 at issue has pushed by the
read in cycle 1. The store compares the stages with the column at issue, counts the
matches in cycle 1 while it reads the 14 oldest entries of the block, and selects by the
count in cycle 2, so z_old is registered for cycle 3. The count covers bubbles, and the
repeated slot at an iteration boundary, where columns of both iterations are in flight.
A fixed tap would read a wrong decision in both cases. The count is taken by block
column and not by slot because with one unit both block columns of a slot are in flight
on the same unit.

Speculation and kill
====================

Before the last allowed iteration the sequencer issues iteration it + 1 in the cycle after
the last column of iteration it, before the verdict on it is known. Let E be that cycle.
Every check is written once in the last slot, so the verdict comes from the beta of the
last slot's write-backs. The last column of iteration it merges in cycle E + 12 and writes
in E + 13, and the first speculative column merges in E + 13 and writes in E + 14.

The sequencer counts the nonzero betas of the last slot as they are written and forms
the verdict in E + 13 from that count and the four write-back registers. The verdict
register is loaded at the end of E + 13. If every beta is 0 the codeword has converged,
and kill is asserted in E + 14. In that cycle kill gates the macro write enable of the
first speculative column, which is already in W, and its decision-store push, and it
keeps W invalid for the column behind. At the end of the cycle every stage valid in the
banks, the sequencer and the decision store is cleared, so no later speculative column
writes or pushes. Columns already inside the column units run on, and their results
find no valid stage in the bank. W can still match columns in E + 14, but every one of them is killed in
that cycle, so no forwarded data survives. Kill does not travel with the merge inputs,
because they are registered in E + 12, before the verdict is known.

After a kill the sequencer starts again as from idle. The next codeword, or an
output-only pass, is decided in E + 15, and its first column issues in E + 18, after its
first channel fetches. A converged codeword thus costs its iterations and 18 cycles.

On the last allowed iteration (it = LIMIT) nothing is speculated, and the next codeword's
first iteration issues in cycle E if a codeword can start. That start needs no gap,
because a first iteration reads no old copy and no old decision, and it builds in the macro
that the previous codeword's last iteration did not build in. The same macro rule applies
after a converged codeword.

Codeword hand-off and output
============================

A codeword can start when the next channel macro in decode order holds a complete
codeword and the core holds a synchronized request and its own acknowledge (section
Clock-domain crossings). The sequencer plans each slot one cycle before column t = 60 of
the slot before it issues, in time for the new slot's first channel fetches. At the end
of the last allowed iteration that plan falls in E - 5 and takes the next codeword if it
can start then. The core captures LIMIT into its own register at the end of that cycle,
and in the next it pulses cw_take, which sets IN_USE, and releases the old macro with
cw_release. If no codeword can start in E - 5, the plan is an output-only pass. From idle, and after a kill, a codeword
is taken in the cycle in which it can start.

The loader raises cw_ready in the cycle after its last write to the macro, and the first
fetch of the new codeword comes in the cycle after the take is decided. A fetch therefore
never meets the loader's last write on the single port. ``channel_buffer`` stops
simulation with an error if a fetch and a write ever meet on one macro.

The decisions of codeword k leave the decision store while codeword k + 1 runs its first
iteration, which reads no old decision. Each push of that iteration drops k's final
decision of the same column in cycle 14. Decisions of block columns 0 to 31 (slots 0 to
15) go to the output formatter with their block column and offset, and those of the
parity are dropped. The formatter places them in the natural order of the output stream,
eight beats a slot, and sends the status beat after the 128 data beats. The status word
of k is passed to the formatter in the cycle after its verdict, before k's first
decision, and the formatter holds at most two.

A first iteration sends output only when the codeword before it has output pending. The
codeword taken at the end of a last allowed iteration always sends. After a kill, an
output-pending flag in the sequencer marks the converged codeword's output until the next
start. Every reset clears the flag, so the first codeword after a reset sends nothing, and
neither does the first codeword after an output-only pass.

Issue waits at the start of each slot that sends output until the formatter has room for
that slot's eight beats (its buffer holds 16). Back-pressure on the output stream thus
puts bubbles at slot boundaries of a first iteration or an output-only pass, and never
stops the pipeline. Later iterations send no output and never wait.

Output-only pass
----------------

When codeword k has finished and no codeword can start (none is loaded, or the
synchronized request is low because enable was cleared), the sequencer runs an
output-only pass. After the last allowed iteration the pass follows in E, and after a
kill its first step issues in E + 18. The pass steps slots 0 to 15 with t = 0 to 63 as a
first iteration would, with the same wait at each slot start, but it reads and writes no
bank and fetches no channel data. Each step travels the stages like a column, and in its
cycle 14 it advances its block and pops one decision per unit. The first pop therefore
comes after k's last push, which is in E + 13 at the latest. The pass runs to its end, and
a codeword that becomes ready during it is taken with the plan after the pass's last
slot. The first iteration of that codeword sends nothing to the formatter, because its
pushes drop the decisions that the pass has already sent.

The pass is what lets the last result out and the core reach idle after enable is
cleared, whether or not another codeword is loaded.

Channel buffer
==============

A channel word holds ten symbols of one block column in the input format, symbol q (0 to
9) at bits [12q+11:12q], with bits [127:120] at 0. Offset t of block column j is in word
7j + floor(t / 10) at position t mod 10. A block column takes words 7j to 7j + 6 and its
last word holds four symbols. A codeword takes 252 of the 256 words, and the word index is
the macro address.

The loader fills one macro while the other is decoded, and the macros fill and decode in
the order 0, 1, 0, 1. A macro is freed when the decode of its codeword ends, and the
loader never writes the macro being decoded. That macro has a single port. The unit
fetches one word every ten columns, in the issue cycle of each column with t mod 10 = 0,
so the port is busy one cycle in ten. With two units, unit B fetches one cycle after
unit A, and the port is busy two cycles in ten and never serves two fetches in one
cycle.

``channel_buffer`` loads the fetched word into the unit's word register at the end of the
cycle after the fetch. That register holds the next word of the unit's column stream,
and ``symbol_select`` holds the current one. It loads the word in cycle 1 of the column
that opens it and picks the column's symbol in cycle 2. At t = 60 the unit fetches the
first word of the next block column (with two units, of the next slot), so block columns
follow each other without bubbles. A start from idle or after a kill fetches first, and
its first column issues two cycles after the fetch (unit A's, with two units).

Clocks
======

========  =================  ====================================
Clock     Period             Domain
========  =================  ====================================
core_clk  943 ps (1.06 GHz)  every unit except ``ahb_regs``
fab_clk   2.5 ns (400 MHz)   ``ahb_regs`` (about 1,000 flops)
========  =================  ====================================

The two clocks are asynchronous. In mode shift both run at 10 ns with scan_en at 1. Every
clock gate is a ``clock_gate`` wrapper of the kit's ICGx1 cell with its test enable on
scan_en. The decision store has one gate per block, 36 in all.

Resets
======

core_rst_n and fab_rst_n are active low, and the outside asserts each in step with its
own clock. Each passes through its own ``reset_sync``, whose clear follows the reset
input at once and which releases on the second rising edge of its clock, and the
synchronized reset acts synchronously in its domain. Each reset must be held low for at
least 4 cycles of its own clock, with both clocks running. The clear needs one edge of the
synchronized reset, and the minimum leaves margin for an assertion that falls close to an
edge. Verification applies each reset at exactly this length, alone and together.

Four port outputs do not wait for an edge. sd_ready and dec_valid are register outputs
ANDed with the core's synchronized reset, so they fall as soon as core_rst_n falls.
Without the gate they would keep their value until the next edge, and a beat could
complete into a core domain already in reset. ahb_hreadyout is the response register ORed
with the inverted synchronized fabric reset, and the response register resets to 1, so the
AHB port is ready with OKAY from the moment fab_rst_n falls until it takes transfers
again, as AMBA AHB-Lite, section Reset, asks of a slave. The reset branch of ``ahb_regs``
takes no address phase, so a write that meets the reset is not performed. ahb_hresp is the
error register ANDed with the synchronized reset ORed with the response register, so that
an ERROR in its first cycle becomes a zero-wait OKAY and one already in its second cycle,
with the response register at 1, completes. At power-up, with both registers unknown,
ahb_hresp therefore takes its reset level only at the first fabric edge of the reset,
while ahb_hreadyout is 1 at once. After the reset input rises, the synchronized reset is
released at the second rising edge of the clock, or at the third if the release falls
close to the first. sd_ready rises, and the AHB port takes its first address phase, one
edge later. Releases 1.0, 1.1, 2.0, 2.1 and 2.2 AND ahb_hreadyout and ahb_hresp with the
synchronized reset alone, and the response register resets to 0 there, so their
ahb_hreadyout is 0 through a fabric reset and rises at the third edge.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Effect outside the domain
   * - core_rst_n alone
     - Every core register: loader and framing count, ping-pong state, sequencer,
       pipeline valids, output buffer, IN_USE, ACK, the captured LIMIT and the counter
       requests. Macro and decision-store contents are left, and nothing reads them
       before they are rewritten.
     - sd_ready and dec_valid are 0 during the reset. Codewords in flight or loaded are
       lost, and a codeword partly sent stops without its status beat. The fabric sees
       ACK and BUSY fall, and no count is added. TABLE, LIMIT and CTRL are unchanged.
   * - fab_rst_n alone
     - CTRL.ENABLE, REQ, DONE_COUNT, FAIL_COUNT and the AHB state. The synchronizers of
       ACK, IN_USE and the counter requests reset to 1. TABLE and LIMIT are kept.
     - ahb_hreadyout is 1 and ahb_hresp 0 during the reset. The codeword in decode
       finishes and its output completes. A loaded codeword stays loaded for the next
       enable, except that a codeword that reaches its start within the few core cycles
       before the core sees REQ fall can still start, and then runs to the end. The core
       then lowers IN_USE and ACK and reports idle.
   * - both
     - Every register except TABLE and LIMIT
     - No codeword survives, and LIMIT and TABLE keep their last values.

No port accepts a transfer while the logic behind it is in reset. The visible behaviour of
each reset at the ports is given in the ldpc_decoder interface, section Resets.

Clock-domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Signal
     - Direction
     - Crossing
   * - REQ
     - fabric to core
     - ``sync_bit`` with reset value 0
   * - ACK, IN_USE
     - core to fabric
     - ``sync_bit`` with reset value 1, read as STATUS.ACK and STATUS.BUSY
   * - done and fail requests
     - core to fabric
     - ``sync_bit`` with reset value 1, rising edges counted, edge history reset to 1
   * - done and fail acknowledges
     - fabric to core
     - the fabric's synchronized request, through ``sync_bit`` with reset value 1
   * - TABLE, LIMIT
     - fabric to core
     - qualified by IN_USE, no synchronizer

Enable and in-use
-----------------

The fabric raises REQ only when ENABLE is 1 and the synchronized ACK is 0, and lowers it
only when ENABLE is 0 and the synchronized ACK is 1. Each edge of REQ thus waits for the
answer to the edge before it, so ACK only ever follows a settled REQ and never pulses,
and a short enable pulse still completes its handshake. The core raises ACK when the
synchronized REQ is 1 and lowers it when the synchronized REQ is 0 and IN_USE is 0. Its
REQ synchronizer resets to 0, so a core reset while the fabric is WRITABLE cannot make
the core raise ACK. A codeword starts only while the synchronized REQ and ACK are both 1,
and the start sets IN_USE. IN_USE stays set while any codeword is planned, in decode or in
the pipeline, or has a status word that has not yet left the ``dec_`` port, and it clears
when none has.

The fabric accepts TABLE and LIMIT writes only while WRITABLE, that is while ENABLE, REQ,
the synchronized ACK and the synchronized BUSY are all 0. The core can start a codeword
only with ACK at 1, raises ACK only after seeing REQ, and keeps ACK at 1 while IN_USE is
set. From the first cycle in which the core could start a codeword until its last output
has left, the fabric therefore refuses protected writes. The core reads TABLE and LIMIT
in the cycle in which it decides a start, with the synchronized REQ and ACK at 1, and
later only while IN_USE is set. It captures LIMIT at the start, so both are stable
whenever the core samples them. Clearing ENABLE, by a write or a fabric reset, lets the
codeword in decode finish.

Counter events
--------------

A codeword's done event, and its fail event when it has not converged, cross as
four-phase level requests. The core raises the request, and the fabric counts rising
edges of its synchronized copy and returns that copy as the acknowledge. The core lowers
the request when its synchronized acknowledge is 1 and raises the next only when it is 0.
The core holds one pending event of each kind. A handshake takes at most about 23 core
cycles (three edges of the receiving clock in each of four steps), and status beats leave
at least 129 core cycles apart, so no event waits for more than one handshake.

Because the fabric's synchronizer and edge history reset to 1, a fabric reset never adds
a count. A request that is high after the reset shows no rising edge, and a request that
is low only falls. A core reset lowers the request, which the fabric does not count. The
request rises one core cycle after the status beat transfers, and the fabric samples it
every 2.5 ns, so a core reset can clear it unseen. A codeword whose status beat
transfers at one of the last four rising edges of core_clk before core_rst_n falls may or
may not be counted.

Floorplan and clocking
======================

The core is a landscape rectangle of about 1.4:1, sized from the first synthesis for 46%
utilization (standard-cell and macro area over core area). Every macro is placed
unrotated (R0 or MY), because all its signal pins lie on one vertical edge on M4, which
routes horizontally, and a rotated macro leaves them without access. The facing macros of
a pair are MY and R0, with their pin edges towards the logic between them.

The macros are placed from the data flow of the one column unit. Channel words go from
the channel pair at the ``sd_`` pins to the unit, check words from the banks through the
crossbar to the unit and back to the banks' merge, decisions from the unit into the
decision store and out through the output formatter at the ``dec_`` pins. The four bank
pairs therefore stand as a 2 x 2 block against the channel pair, with the crossbar in the
channel between the upper and the lower pairs, and the east of the core is left to the
decision store and the output formatter. Only the macros and pins are placed by the
floorplan. The logic goes where the placer puts it, and the table gives where it lands
(run floor_3).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - west
     - The two channel macros as a facing pair at mid-height (53.4 x 84 um), with the
       loader, channel fetch and symbol select between their pin edges, and the ``sd_``
       pins on the west edge beside the pair
   * - centre
     - The eight bank macros as four facing pairs in a 2 x 2 block (102.5 x 84.2 um)
       against the channel pair, each bank's forwarding, merge and write-back between its
       pair's pin edges, and the crossbar in the channel between the upper and the lower
       pairs
   * - south
     - The column unit, below the lower pairs and the crossbar
   * - north and east
     - The decision store, above the upper pairs and down the east side, between the
       unit's writes and the output formatter's reads
   * - north edge
     - The ``ahb_`` pins, fab_clk and fab_rst_n, with ``ahb_regs`` and the code table
       below them and the sequencer between those and the block
   * - east
     - ``output_formatter`` at mid-height beside the ``dec_`` pins
   * - south edge
     - core_clk, core_rst_n and the scan pins

Signals route on M1 to M7. Power comes down from M9 straps through via stacks to the M1
and M2 rails and to the macros' M4 power pins. M8 carries a strap along the middle of
every cell row, VDD and VSS in turn, joined to each M9 strap of its net that it crosses.
The M8 straps keep off the rails, because the grid generator builds no stack from a rail through an
M8 strap that lies over it, even one of the rail's own net. A third of the M7
tracks over the whole outline carry routing blockages for the buses of the top level that
pass over the block. Macros take halos for hold buffers at their M4 pins, and every macro
output is registered before any logic. The macros have typical-only timing views with a
218 ps read, so their paths take a 10% derate.

core_clk enters at the south edge and its tree spans the core, with the 36 gates of the
decision store at the leaves in the north and east. fab_clk enters at the north edge and
clocks only ``ahb_regs``.

Macro placement
---------------

The gaps are sized for the logic that they hold, from the first one-unit synthesis with
each gate counted to the registers it feeds, at the placement density of 0.60. Every
position is snapped to the macro grid of 0.432 x 2.160 um. A macro whose snapped
location lies outside the core stops the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Derivation
   * - Halo
     - 2 um from every macro edge, which rows and taps keep clear, and 0.216 um more
       for the endcaps
   * - Pin strip
     - 3 um beside each pin edge, outside the halo, at 30% density at most, so that
       hold buffers at the macro pins find room after the clock tree
   * - Channel gap
     - 20 um between the channel macros. The loader, channel fetch and symbol select
       (about 280 um2) fill less than half of the 15.6 x 84 um of rows left by the halos
   * - Bank gap
     - 34 um between the macros of a pair. A bank's logic (about 504 um2) needs
       840 um2 at 0.60, 30 um of rows over the macro height of 28 um, and the halos and
       endcaps add 4.4 um
   * - Network gap
     - 28 um between the upper and the lower pairs (28.16 um after snapping). The
       column unit and the crossbar (about 1,730 um2) need 2,890 um2 at 0.60, 28.5 um
       across the block width of 2 x (2 x 8.36 + 34) = 101.4 um
   * - Block position
     - Back to back with the east channel macro, whose back has no pins, and centred
       on the core's mid-height. The block spans x = 54.9 to 157.4 um and leaves 47.5 um
       in the east
   * - Pairs
     - Two macros share a bank's read address, which the floorplan finds on the
       netlist, and the pairs are taken in the order of their names, the first two above

The unit and the crossbar were meant to share the network gap, but the banks' logic
fills it, and the placer puts the unit below the block instead. A network gap of 64 um
did draw the unit into the block but pushed the banks' logic to the corners of the core
and raised the congestion, and a block with 20 um bank gaps pushed the output formatter
off mid-height (run record Floorplan at one column unit).

Network region
--------------

The specification's congestion limit applies to the network region after global routing.
The region is the box of the placed registers of ``column_unit``, ``check_crossbar`` and
the merge and write-back registers of each ``check_bank`` (``wb_*`` and ``carried``),
with 1% of the registers cut off at each end of each axis. In it, at most 1% of the
routing tiles on M2 to M7 may be used above 90% of their capacity, and no tile of the
core may be over capacity. Tiles under a macro on M2 to M4 and under a reserved M7
stripe count as full in the router and are left out.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Derivation
   * - Macro area
     - 8 x 234.1 um2 (8.36 x 28 um) + 2 x 1,404.5 um2 (16.72 x 84 um) = 4,682 um2
   * - Core area
     - Planned as (15,000 um2 of standard cells + 4,680 um2 of macros) / 0.46 = about
       42,800 um2, near 245 x 175 um. Sized from the first one-unit synthesis as
       (8,968 um2 of cells + 4,682 um2 of macros, by LEF) / 0.46 = 29,673 um2, a core of
       203.796 x 145.530 um (3,774 sites by 539 rows, 29,658 um2, 1.400:1) inside a die of
       205.956 x 147.690 um with 1.08 um margins (30,418 um2, 1.9% under the limit of
       31,000 um2, run floor_3)
   * - Iteration
     - 2,304 symbols / 1 unit = 2,304 cycles (2.17 us at 1.06 GHz), 1,152 cycles with
       two units
   * - Converged codeword
     - Its iterations, plus 18 cycles from E to the next issue after the kill
   * - Read to write
     - 14 cycles, from the read edge at the end of cycle 0 to the write edge at the end
       of cycle 14
   * - Iteration boundary
     - A check is read again 128 issued columns after its last read, that is at least
       128 - 14 = 114 cycles after its last write (64 - 14 = 50 with two units)
   * - Channel port
     - 1 fetch per 10 columns, busy one cycle in ten (two in ten with two units)
   * - Next codeword
     - Taken in E - 5 if its macro is complete then. The loader's last write is at
       least one cycle before that, and the first fetch one cycle after it.
   * - Input
     - 288 beats a codeword, at most 288 cycles, against at least 2,304 cycles of decode
   * - Output
     - 129 beats a codeword, eight data beats per slot of the output (128 cycles with one unit)
   * - Decision store
     - 36 blocks x 64 entries x 4 bits = 9,216 flops
   * - Port registers
     - 943 - 425 - 30 ps leaves 488 ps on ``sd_`` and ``dec_``, counted from the clock
       edge at the pin. A ``dec_`` output register gets its clock after the insertion
       delay L of the tree, so its clock-to-Q, the output path and the wire to the pin
       must fit in 488 ps - L. On ``sd_`` the hold check sets the input's minimum delay
       of 0 ps against L + 8 ps. L is about 300 ps by estimate (six or seven buffer
       levels from the south edge to the east edge). Sign-off measured a mean insertion
       delay of 232 ps at SS, and the port budgets met at every corner (run
       signoff_3). On ``ahb_``, 2.5 - 1.25 - 0.03 ns leaves 1.22 ns, and every AHB
       output is registered.
   * - Power grid
     - M1 and M2 rails of 18 nm at every row boundary. In every free M7 window (48 M7
       tracks, 16 of them reserved, every 3.072 um) one VDD and one VSS strap on M9,
       each 0.5 um wide with a 1 um gap, so each net has a strap every 3.072 um. Every
       strap meets each rail of its net through a via stack from M2 to M9 with one cut
       a layer, and each M4 power pin of a macro through a stack from M4 to M9 with a
       cut every 0.114 um (four or five a layer). Every stack stands inside a free M7
       window. M8 carries a 0.128 um strap along the middle of every row, VDD and VSS
       in turn, joined to each M9 strap of its net that it crosses by five cuts at
       0.114 um. A strap over a rail would take away that rail's stacks (run record M8
       straps).
   * - Static IR drop
     - Sign-off counts the macros at their Liberty internal power plus the
       specification's 1.5 mW and 3 mW, 7.34 mW for each register-file macro and 5.99 mW
       for each channel macro at the workload's activity, 70.7 mW of 95.0 mW in all
       (run signoff_3). A register-file macro then draws 10.5 mA, 0.58 mA in each of its
       18 M4 VDD pins. With a strap of each net every 3.072 um, no pin middle lies more
       than about 1.5 um from a stack, and the multi-cut stacks keep the rest small. The
       limit is 3% of 0.63 V, 18.9 mV per rail. Sign-off measured 0.78% on VDD (5.47 mV)
       and 0.72% on VSS (5.03 mV) (run signoff_3), with every M9 strap held at the
       supply along its length. The figures rest on the macro power estimates.
   * - Scan
     - 38 core chains of 469 or 470 flops and 2 fabric chains of 422 and 423 flops
       (run signoff_3), against the specification's 800 per chain

The throughput figure is taken from the workload run of the testbench. iteration_cycles
is the mean number of cycles between consecutive status beats divided by the later
codeword's iterations, over codewords that run to the iteration limit with the output
always ready. column_units is ``COLUMN_UNITS``. Their product must not exceed 2,304.

The constraints refer the port delays to the mean clock arrival of the domain's
registers, which is how the sign-off check measures them. The top level must therefore
balance its clock to the block's insertion delay, which the block's Liberty model
carries on its port arcs, or the 488 ps - L bound above applies at the pins.

Sizing
======

The number of column units is set by the first synthesis. The plan foresees two units
and accepts one, at half the throughput, when trial synthesis runs large. The first
synthesis ran large, so ``COLUMN_UNITS`` is 1: the value of the two whose cell count lies
nearest the requirements' estimate of about 50,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Item
     - Estimate
     - Measured
   * - total with one unit
     - 43,500 cells, 22,500 flops
     - 58,898 cells, 18,673 registers
   * - total with two units
     - 63,500 cells, 25,000 flops
     - 73,553 cells, 20,674 registers
   * - second column unit, by difference
     - 20,000 cells, 2,500 flops
     - 14,655 cells, 2,001 registers
   * - cell and macro area, two units (plan)
     - 19,680 um2
     -
   * - cell and macro area, one unit (Liberty)
     -
     - 13,554 um2
   * - cell and macro area, one unit (LEF)
     -
     - 13,649 um2 (8,968 um2 of cells, run floor_3)
   * - total with two units and the counters (release 2.0)
     -
     - 74,101 cells, 20,739 registers
   * - cell and macro area, release 2.0 (Liberty / LEF)
     -
     - 15,541 / 15,637 um2 (10,955 um2 of cells, run dual_floorplan)

The one-unit figures come from the synthesis of the frozen RTL at the SS corner with LVT
and RVT cells and the macros' models, before layout, and include the macros (4,586 um2
by their Liberty area, 4,682 um2 by their LEF). The one-unit estimate is the plan's total
less one column unit. The two-unit figures come from the trial synthesis of the RTL of
commit 61a249c.

With one unit the cell count is 18% over the estimate of 50,000 cells. The excess is an
error of the estimate. A column unit came out smaller than planned (14,655 cells
against 20,000), and the rest of the block (decision store, forwarding, banks, crossbar
and control) larger (44,243 cells against 23,500). The cell counts are estimates, and the design is
neither padded nor cut to meet one. One unit halves the throughput against two, so an
iteration takes 2,304 cycles, which the specification's throughput goal allows.

RTL freeze
==========

The RTL was frozen first with two column units at run signoff_2. The review of the sizing
(design review, section One column unit) reopened it for one change, ``COLUMN_UNITS`` from
2 to 1, and the RTL is frozen again from the one-unit layout of run signoff_3 on. From here
an RTL change needs a reason from a report, a review or a failing test, and the
testbench's coverage is held in CI.

The outline is fixed: the core is 203.796 x 145.530 um (29,658 um2) inside a die of
205.956 x 147.690 um (30,418 um2), a ratio of 1.40:1, sized for 46% utilization from the
first one-unit synthesis. The die area is bounded by the specification's limit of
31,000 um2. ``COLUMN_UNITS`` is 1, K_MISSING is 1.

ECO 1: sampled event counters
=============================

Release 1.1 adds a sample command to the register block. A word write of SAMPLE copies
DONE_COUNT and FAIL_COUNT into DONE_SAMPLE and FAIL_SAMPLE and clears both counters at
the edge that ends its data phase, so software takes both counts at one instant and starts
a new interval without a fabric reset. The registers, their responses and the rules for a
request that meets a sample are given in the ldpc_decoder interface, section Registers.

The change is an ECO on release 1.0's routed database. Release 1.0's RTL, testbench,
layout scripts and constraints stay as released, so that make still rebuilds and signs
off release 1.0. The RTL change is ``eco/rtl.patch`` and the test change
``eco/tb.patch``. make applies both to a copy in ``build/eco/src``, and the ECO stages
carry the difference into the routed database.

Logic change
------------

Only ``ahb_regs`` changes. A taken write that is neither refused nor protected sets
``ctrl_pending`` only for CTRL, as before, and a new flag ``sample_pending`` for SAMPLE.
In the cycle that ``sample_pending`` is 1, the edge that ends the data phase loads the
sample registers from the counters and loads each counter with its event of that edge (0
or 1). An event on the sample edge therefore starts the new interval, and every event is
in exactly one interval. The block gains 65 registers: the two 32-bit samples and the
pending flag. The pending flag is needed because the data phase has to know that its
write was to SAMPLE.

Registers that change
---------------------

The registers whose next state changes are found before the transplant by the
equivalence checker, comparing release 1.0's synthesized netlist with the synthesis of the
patched copy, register by register. The release netlist is extended by the 65 new
registers, each held at 0, so that every register has a partner of its name. The run
lists 163 points that differ and leaves none undecided:

==========================  =====  ==================================================
Registers                   Count  Cause
==========================  =====  ==================================================
done_count, fail_count      64     cleared, or set to the edge's event, by a sample
ahb_hrdata                  32     read data of the sample registers, 0 for SAMPLE
response_ready,             2      the new addresses are mapped, and the sample
response_error                     registers are read-only
done_sample, fail_sample,   65     new
sample_pending
==========================  =====  ==================================================

``ctrl_pending``, ENABLE, LIMIT and the table compare equal.

Cone transfer
-------------

For each of the 163 registers the combinational fan-in cone of its data pin is taken from
the patched synthesis, back to register outputs, ports, macro outputs and tie cells. The
cones hold 1,101 gates. Register names are the same in both netlists, while gate and net
names are not, so the cones' leaves are joined to the routed database's nets by the names
of the registers, ports and macro pins that drive them. About 930 nets are leaves, most of
them the outputs of the 720 table register bits that the read multiplexer reads. The new
registers are placed as scan flops under their RTL names.

The data pins of the 98 changed registers move to their new cones, and gates that then
drive nothing are removed, repeatedly, until none is left. In the routed database the old
cones of those registers hold 970 cells, of which 844 drive only the old cones. The rest
also drive unchanged logic and stay.

Placement, scan and clock
-------------------------

Each new cell starts at the mean place of the cells that it shares data nets with,
held inside the register block's box at the north edge widened by a margin, and is
legalized in free rows there. Fill and decap cells are removed only in the new cell's own
row, within half its width and 2 um of its start, and before its repair the ECO clears
them in the same way beside every ECO cell, to give room for sizing and buffers. Every start cell is locked during legalization, so none moves.
The finish stage fills the rows again.

The 65 new flops join the two fabric chains by location (422 and 423 flops in release
1.0, at most 800 a chain), and the 38 core chains stay as they are. The scan ports and
their order are unchanged. Each new flop takes its clock from the nearest leaf net of the
fab_clk tree, and the tree is not rebuilt.

Touched nets are routed incrementally. Setup, hold, slew and capacitance are then
repaired at the slow and fast corners on extracted parasitics, with every start cell kept
at its size, so that repairs add buffers and size only new cells.

Frozen table
------------

The ECO's sign-off compares its final layout with release 1.0's routed layout. It keeps
the ports, the pin shapes, the pin order on each edge, the outline, the placement of every
start cell, the clock tree, and the power-only layers M8 and M9. The new flops (new clock
sinks) and the removed cells are listed as exceptions with that reason. The logic, the
netlist and the base layers are not kept, because a functional ECO changes them.

Targets
-------

The ECO's own targets bound the frozen check's figures. They were derived from the
patched synthesis and the release's routed database before the first ECO run.

==============  ========  ============================================================
Figure          Bound     Derivation
==============  ========  ============================================================
cells_added     1,283     1,101 cone gates and 65 flops of the patched synthesis
                          (1,166 cells), and 10% for repair buffers
cells_removed   970       the removed cells are a subset of the 98 changed registers'
                          old cones in the routed database (970 cells, 844 expected)
cells_resized   8         start cells keep their size in repair, and the bound leaves
                          room for drivers of leaf nets whose load changes
cells_moved     0         start cells are locked while new cells are legalized
nets_rerouted   3,500     about 2,130 nets change pins (1,101 new cone nets, about 950
                          leaf nets, about 70 scan and 10 clock nets), and half again
                          for neighbours that the router reroutes and for the repair
                          buffers' nets
==============  ========  ============================================================

Fill cells are not counted in these figures. Every limit of the block applies to the ECO
unchanged.
Unreached logic of release 1.0
==============================

Sign-off of release 1.0 left one surviving mutant and four branches that no bench run
reaches, and mutants drawn with other seeds on release 1.1 left a twin of the survivor.
Each is proved unreachable or invisible, or reached by a unit bench, as the table gives.
``make proofs`` runs the proofs (``tests/formal/run.sh`` and ``tests/formal/run_order.sh``,
SBY with Yosys and read_slang, and ABC), and ``tests/unit/run.sh`` the unit bench. Every
proof runs beside a control task on a copy mutated where the change is visible, and that
task must end with a counterexample. Mutated copies are written by the scripts from the
frozen files into build/formal and never committed. These proofs are of the one-unit
build. Their runs at two units are in section Release 2.0, Verification at two units.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Item
     - Result
     - Scope, method and figures
   * - Survivor 96, ``u_channel.fetched`` inverted (``channel_buffer.sv`` line 37), and its
       twin, ``fetched`` stuck at 1
     - proved invisible to the column unit
     - The schedule of the word register is proved on ``sequencer`` and ``channel_loader``
       from any state with the shortest reset (abc pdr). Under that schedule, two copies
       of ``channel_buffer`` and ``symbol_select`` give the same ``llr`` in every cycle in
       which the column unit takes a column (smtbmc, k-induction). Five controls fail
       (section Survivor 96).
   * - ``column_unit.sv`` line 146, outgoing0 saturated
     - reached in unit bench
     - ``column_unit_tb``, 4,096 vectors of ``tests/cases/column_unit``: 22,871 element
       sums above 31 in valid columns, every result equal to the model's.
   * - ``column_unit.sv`` line 147, outgoing1 saturated
     - reached in unit bench
     - Same run: 23,327 element sums above 31.
   * - ``extra_column.sv`` line 29, missing element saturated
     - reached in unit bench
     - Same run: 2,417 valid columns of a later iteration whose copy has rel[3] = 31.
   * - ``column_unit.sv`` line 265, unsorted copy in ``sorted_by_rel``
     - proved unreachable after reset
     - Five proofs joined by an induction over cycles (section Copy order):
       ``kept_order`` on ``smallest_four`` alone (ABC dsat on its miter outputs),
       ``entry_route`` on ``column_unit`` and ``check_crossbar``, ``summary_order`` on one
       bank, ``copy_history`` on ``sequencer`` and the four banks (k-induction over 18
       cycles) and ``old_route`` on ``sequencer`` and ``check_crossbar``. Each has a
       control that fails.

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
     - ``ready``, 48 s
   * - ``covered_column``
     - The column unit takes a column (``unit_valid``) only three cycles or more after a
       use.
     - ``covered``, 1 s

The engine is abc pdr, run without its anytime schedule, with which ``ready_at_use`` was
not decided within 13 minutes. The earlier single miter of both copies behind the
sequencer and the loader was decided neither within 40 minutes with that schedule nor
within 30 minutes without it (from a start of zeros and from any start, frames 109 and
96), which is why the proof is split.

Channel buffer pair
~~~~~~~~~~~~~~~~~~~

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
     - ``ready_at_use`` fails at step 307, 6 s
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

The figures are from one ``make proofs`` run after the proofs were joined, one task at a
time on one core, which took 8 min 22 s for both scripts.

Not covered
~~~~~~~~~~~

- These results are of the one-unit build (``COLUMN_UNITS`` = 1). At two units the
  schedule of the word register does not hold, and survivor 96 is visible (section
  Release 2.0, Verification at two units).
- The hold of the macro output between accesses is taken from the macro's model and is
  not proved.
- The ``llr`` of the two copies are not compared before the first use after the start,
  nor in other cycles without ``unit_valid``. The column unit is a pipeline without
  enables whose results travel with their valid bit, so a value taken in such a cycle
  reaches no valid result. That was read in the RTL and is not proved.
- The proofs are on the RTL. Sign-off's mutants are RTL changes too, so no netlist is
  involved.

Branches
--------

The unit bench drives summary copies in the range that the merge writes, four entries
sorted by rel with rel from 0 to 31, and the unit itself produces deviations of 31
(an element saturated at 31 against a decision at 0). The bench counts each saturation
in valid columns and fails if one of the three is never reached. Run on the 306
first-iteration vectors alone it fails with all three counts at 0. Whether the whole
decoder reaches these sums from a channel input is not known. The top-level bench never
did.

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
The pair step took 64 s, the ranks 3 s to 65 s each, and the last step 8 s, in the
run of section Survivor 96.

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

Survivors of other draws
------------------------

Sign-off's mutants check draws its mutants by seed. On release 1.1, seeds 2, 3 and 4 left
eight survivors in release 1.0's logic beside the twin above. One changes the decoded
output and is caught by the case ``deviations`` of the vectors run. Four are proved to
change no output, and two to add only writes that nothing reads, by
``tests/formal/survivors.sh`` (SBY, abc pdr, from a start of zeros
with the shortest reset), each beside a control that fails. The proof of survivors 1 and 92
is of an invariant of the release sequencer, and the step from it to the mutant is read in
the RTL. The run record of the seed draws gives the figures.

======  ========  ===============================================  =========================
Seed    Survivor  Mutant                                           Result
======  ========  ===============================================  =========================
2       1         ``sequencer.sv`` line 440, stage 5's decode      proved (``decode_flag``)
                  flag stuck at 1
2       7         ``smallest_four.sv`` line 16, bit 4 of element   caught (``deviations``)
                  2 read as 0 against element 4
2       16        ``check_crossbar.sv`` line 68, port 1 to bank 3  proved (``syndrome_route``)
                  always taken for the syndrome term
2       23        ``sequencer.sv`` line 420, ``output_pass``       writes unread, proved
                  ignored in ``bank_valid``                        (``output_pass``)
2       98        ``check_bank.sv`` line 62, bank 3 macro 1        writes unread, proved
                  written in the kill cycle                        (``kill_write``)
3       92        ``sequencer.sv`` line 329, hold of ``in_use``    proved (``in_use_idle``)
                  stuck at 1
3       100       ``sync_bit.sv`` line 13, the done synchronizer   simulated, inside the
                  kept out of the fabric reset                     interface's open window
4       25        ``check_crossbar.sv`` line 68, bit 1 of port     proved (``port0_row``)
                  0's route read as 0
======  ========  ===============================================  =========================

Survivors 23 and 98 add writes to the check memories, from the output-only pass and in
the kill cycle. ``fresh_copies`` runs the scope of ``copy_history`` with a flag for each
macro word, set by the write-back of a decoding column that is not killed and cleared by
any other write and one cycle after a codeword's first slot is loaded. It proves that
every old copy that a decoding column reads, and every copy that it merges, is a flagged
word or a decoding column's write-back, so no decoding column sees the added writes. The
step from there to the ports is read in the RTL: the banks reach the rest of the decoder
only through the old copies and the syndrome flags, which are counted only for decoding
columns, and the decisions that the output-only pass pushes are never sent.

Survivor 100 keeps the done synchronizer out of the fabric reset. ``make reset-bench``
(``tests/resets/run.sh``) sends a held status beat from 8 core cycles before to 40 after
fab_rst_n falls, at three fabric clock phases, and checks DONE_COUNT against section
Resets of the interface. The patched RTL and the mutant both pass, a control whose reset
keeps DONE_COUNT fails, and the two designs differ only for beats sent 2.4 to 4.2 ns after
fab_rst_n falls, where the release counts the codeword and the mutant does not. The
interface leaves a beat sent while fab_rst_n is low counted or not, so no test that
follows it can tell them apart. This is simulated at whole core cycles, not proved.

Release 2.0: two column units
=============================

Release 2.0 is a derivative of release 1.1 with two column units, so an iteration takes
1,152 cycles (1.09 us at 1.06 GHz), the throughput that the requirements plan. Its
function, ports, clocks, modes, memories and targets are those of release 1.1. It has
its own outline and layout, and it is built from its RTL, not by ECO. Releases 1.0 and
1.1 stay as released and build from the same checkout.

Sources
-------

``dual/rtl.patch`` sets ``COLUMN_UNITS`` to 2 in ``ldpc_pkg``. make copies rtl/ and tb/
to ``build/dual/src``, applies ``eco/rtl.patch``, ``eco/tb.patch`` and then
``dual/rtl.patch``, and synthesizes the copy. The bench is release 1.1's, whose windows
and bounds scale with ``COLUMN_UNITS``. Its sign-off configuration is
``signoff/ldpc_decoder_dual.toml``, with the locked limits of level ``ldpc_decoder_dual``
and the design file ``dual/design.json``.

The second unit reads the channel macro one cycle after the first, serves the odd
columns, and keeps its own half of the decision store. Every bank is then read and
written in every cycle, and the crossbar serves four ports. These paths are described in
the sections above with their two-unit values.

Outline
-------

The core was sized once, from the derivative's synthesis at 46%, and frozen: (10,955 um2
of cells + 4,682 um2 of macros by LEF) / 0.46 gives a core of 218.160 x 155.790 um
(33,987 um2, 1.400:1) inside a die of 220.320 x 157.950 um with 1.08 um margins
(34,800 um2, 2.0% under the limit of 35,500 um2). The layout targets check holds the core
to this outline.

Floorplan
---------

The channel pair stands at mid-west as in release 1.0. The four bank pairs stand in a
band across mid-height, east of the channel pair, with 20 um gaps (the snapped band
leaves 8.6 um west and 7.0 um east of it). The rows below the channel pair, 53.6 x
33.6 um, are kept free in global placement by a soft blockage, so that the column units
stay east of the channel macros. The placer puts both units below the band, unit 1 to
the west of unit 0, the crossbar below the middle of the band, the decision store above
the band and the output formatter at the north-east, above the ``dec_`` pins. This
floorplan was chosen at global route from five (run dual_floorplan).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - west
     - The channel pair at mid-height with the loader, channel fetch and symbol select
       between the macros, the ``sd_`` pins beside it, and the kept-free rows below it
   * - centre
     - The bank band, each bank's forwarding, merge and write-back between its pair's
       pin edges
   * - south
     - Unit 1 at about (95, 29) um, the crossbar at (131, 47) um and unit 0 at
       (164, 26) um
   * - north
     - The decision store's halves at (52, 136) and (193, 118) um, the register block
       and sequencer below the ``ahb_`` pins, and the output formatter at (153, 120) um

The network region of section Network region spans both units, the crossbar and the
band, (58.1, 6.6) to (209.3, 103.8) um, 44% of the core. Its figure after global routing
is 0.71% (run dual_signoff_1).

Scan
----

The scan port count is release 1.x's: 38 core chains and 2 fabric chains. The core
chains hold 521 or 522 flops and the fabric chains 455, against 800.

Verification at two units
-------------------------

The bench is release 1.1's with one addition, ``dual/tb.patch``: a third phase of the
backpressure run, with runs of one to eight cycles of ``dec_ready`` between stalls of
130 to 300 cycles, which fills all 16 reserved entries of the output buffer. Every
window and bound of the bench that depends on the decode time scales with
``COLUMN_UNITS``. The workload run gives iteration_cycles 1,152. Coverage is 99.4% of
lines and 98.2% of branches. The one new unreached branch, ``sequencer.sv`` line 504
(the second block column of a slot), is taken only by the one-unit schedule and is
proved unreachable at two units (``one_half``). The default mutant draw catches 29 of 30,
and its survivor, bit 35 of bank 3's entries in ``check_crossbar``, is proved invisible
(``bank3_entries``). ``make dual-reset-bench`` gives the reset bench's nine results.

``make dual-proofs`` runs release 1.x's proofs on the two-unit copy. Two groups hold for
one unit only, because the second unit reads the channel macro a cycle after the first:
the word register's schedule (``word_schedule`` ``ready`` and its two controls) and the
four ``channel_word`` tasks. They are listed as not run, and their two-unit forms run in
their place. ``word_schedule_dual`` proves on the sequencer and the loader that the two
units never fetch in one cycle and that each unit's word is still held at its use, and
``channel_word_dual`` proves that each unit's channel values are those of its own latest
fetch. Both pass, and their seven faults fail (run dual_proofs_two_unit). Which word a
unit fetches is left to the bench. Survivor 96, proved invisible at one unit, is visible
at two, and the workload run fails on it at the first beat. The figures, and the
survivors of draws with seeds 2 to 4, are in run dual_bench.

Figures
-------

===============================  ==========================  ==============
Figure                           Value                       Run
===============================  ==========================  ==============
iteration_cycles                 1,152                       dual_signoff_1
setup, func SS / TT / FF         +37.2 / +194.1 / +264.7 ps  dual_signoff_1
setup, shift SS                  +6.65 ns                    dual_signoff_1
hold, FF / TT / SS               +5.2 / +17.8 / +32.0 ps     dual_signoff_1
clock skew / port register skew  26.2 / 14.7 ps              dual_signoff_1
insertion delay, core_clk, SS    234 ps                      dual_signoff_1
power (estimate)                 104.9 mW                    dual_signoff_1
static IR drop, VDD (estimate)   0.88%                       dual_signoff_1
placed cells, cell area          82,404, 13,251 um2          dual_signoff_1
utilization                      53.3%                       dual_signoff_1
congestion, network region       0.71%, no overflow          dual_signoff_1
===============================  ==========================  ==============

The SRAM paths rest on typical-only timing views, and power and IR drop on the macro
power estimates.


Release 2.1: 1.2 GHz speed grade
================================

Release 2.1 is release 2.0 at a core clock of 833 ps (1.2 GHz), for the controller's
faster part. Its function is release 2.0's cycle for cycle at every port, and it has
release 2.0's outline, pins, port budgets, fabric clock, modes and scan ports, so it
takes release 2.0's place in a faster chip. An iteration takes 1,152 cycles, 959.6 ns.
Releases 1.0, 1.1 and 2.0 stay as released and build from the same checkout.

Sources and constraints
-----------------------

The RTL is release 2.0's copy, with no patch of its own. The testbench is release 2.0's
with ``fast/tb.patch`` (section Verification at 833 ps). The functional constraints
``constraints/func_fast.sdc`` are generated from ``constraints/func.sdc`` by
``scripts/period_sdc.py``, which sets 833 ps in the clock and in the one-cycle bounds of
the core reset and the two crossings, and refuses the copy unless exactly those four
lines change. The design file ``fast/design.json`` gives ``core_clk`` 0.833 ns, which the
bench and the power workload follow. Its sign-off configuration is
``signoff/ldpc_decoder_fast.toml``, with the locked limits of level
``ldpc_decoder_fast``.

Timing budget
-------------

The ports keep their 425 ps outside delay, so with the 30 ps uncertainty the block's
share of an ``sd_`` or ``dec_`` path falls from 488 to 378 ps. Release 2.0's worst
internal path took 943 - 30 - 37.2 = 875.8 ps with setup time, and 803 ps remain at
833 ps, so it had to become 72.8 ps (8.3%) faster. Timed at 833 ps, release 2.0's layout
fails on 820 endpoints, led by the sequencer's schedule address (-72.8 ps), the column
units (-66.7 ps) and the banks' merge with forwarding (-63.3 ps). Every failing path is
cell delay in RVT cells, with under 16 ps of wire (run fast_baseline).

Release 2.1 is laid out from a synthesis at 833 ps by release 2.0's stages, repaired at
833 ps, which chose LVT cells where the paths needed them. No group fails on the final
layout, so no port register moved, no enable decode was duplicated by hand and the merge
keeps its structure. The worst setup path is the ``sd_valid`` input into the loader's
beat registers, with +21.9 ps at SS (run fast_signoff_1).

Vt plan
-------

LVT and RVT are free, and SLVT may take at most 32% of the cells. The share counts every
standard cell that has a function, clock, tie and hold cells included. The physical cells
(fill, decap, taps and end caps) are left out of the count and must not be SLVT.

Synthesis uses LVT and RVT only, and SLVT is kept out of every repair, the clock tree,
hold repair and fill. After each setup repair (placement, clock tree, global route and
the ECO stage), a bounded swap takes the cells of the paths that still fail, worst first,
one flavour step at a time to a twin of the same footprint: RVT to LVT without a bound,
then LVT to SLVT up to 30% of the cells. Registers, clock gates and ties keep their
flavour, and a cell with under 10 ps of hold slack at FF is passed over. The layout
targets check counts the share of every stage's database and fails above 32%. The final
layout has no SLVT cell and 11,700 LVT cells, since no setup repair left a path failing
and the swap never ran (run fast_trial).

Outline and pins
----------------

The die (220.320 x 157.950 um), the core and the floorplan are release 2.0's. The pin
stage places every signal pin at its shape in release 2.0's hand-off LEF
(``views/2.0/ldpc_decoder.lef``), so the pins do not follow the placement. The layout
targets check holds the die and the core to release 2.0's, and the pins, the reserved
M7 stripes and the supply pins to release 2.0's pin tables.

Verification at 833 ps
----------------------

The bench is release 2.0's at 833 ps, with ``fast/tb.patch`` for the cases of the speed
grade (run fast_bench). ``make dual-proofs`` states the word register's schedule and the
channel word for two units (run dual_proofs_two_unit).

Figures
-------

===============================  ==========================  ==============
Figure                           Value                       Run
===============================  ==========================  ==============
iteration_cycles, iteration      1,152, 959.6 ns             fast_signoff_1
setup, func SS / TT / FF         +21.9 / +126.9 / +183.2 ps  fast_signoff_1
setup, shift SS                  +6.65 ns                    fast_signoff_1
hold, FF / TT / SS               +3.5 / +16.6 / +29.6 ps     fast_signoff_1
clock skew / port register skew  19.2 / 8.4 ps               fast_signoff_1
insertion delay, core_clk, SS    228 ps                      fast_signoff_1
SLVT, LVT cells                  0, 11,700 of 83,043         fast_signoff_1
power (estimate)                 118.6 mW                    fast_signoff_1
static IR drop, VDD (estimate)   1.00%                       fast_signoff_1
cell area, utilization           13,311 um2, 52.9%           fast_signoff_1
congestion, network region       0.77%, no overflow          fast_signoff_1
===============================  ==========================  ==============

The SRAM paths rest on typical-only timing views, and power and IR drop on the macro
power estimates, scaled to 1.2 GHz (1.70 mW a 64x64 macro, 3.40 mW a 256x128 macro).

Release 2.2: spare cells
========================

Release 2.2 is release 2.1 laid out again with islands of unused cells, so that a bug
found after the masks are made can be fixed in metal alone. Its function is release
2.1's cycle for cycle at every port, with release 2.1's outline, pins, clocks, port
budgets and limits, at a core clock of 833 ps. It takes release 2.1's place in a chip.
Releases 1.0, 1.1, 2.0 and 2.1 stay as released and build from the same checkout.

Sources and constraints
-----------------------

The RTL, the bench with ``fast/tb.patch``, the constraints ``constraints/func_fast.sdc``
and ``constraints/shift.sdc`` and the design file ``fast/design.json`` are release 2.1's,
and the layout starts from release 2.1's synthesis. The spare cells are a layout
addition and appear in no RTL. The sign-off configuration is
``signoff/ldpc_decoder_spare.toml``, with the locked limits of level
``ldpc_decoder_spare``, which are release 2.1's. The layout runs release 2.1's stages
with ``flow/spare_settings.tcl`` and ``flow/reset_bounds.tcl`` and one more stage,
``flow/spares.tcl``, between global placement and the scan stitch.

Island mix
----------

An island holds two scan flops of the block's own register kind (SDFHx1), ten gates and
two tie cells, all LVT, since a metal-only change can't change a cell's flavour. The
gates are the most used kind of each class that a small change needs, counted over
release 2.1's synthesized netlist (54,206 gates) by ``scripts/spare_mix.py``, which also
checks the mix of the settings. The inverter class, the largest, gets two cells.

==========  ===================  =====================  =================
Cells       Kind                 Uses in the netlist    Class share
==========  ===================  =====================  =================
2           INVx1                21,487                 40.8%
1           AO32x1               9,473                  27.3% (AND-OR)
1           OA332x1              3,088                  11.7% (OR-AND)
1           AND2x2               1,879                  3.5%
1           OR2x2                1,434                  2.7%
1           NOR2x1               834                    1.5%
1           NAND2x1              656                    1.2%
1           XOR2x2               360                    0.7%
1           BUFx2                66                     0.2%
2           SDFHx1 (scan flop)   20,518 (as DFFHQNx1)
1 + 1       TIELOx1, TIEHIx1
==========  ===================  =====================  =================

Every gate input and each flop's data input is tied low by the island's TIELO. The gate
outputs and the TIEHI output are left open. The gates, the ties and the tie net are
dont_touch, so that no repair sizes, moves to another net or removes them, and the
flow's tie repair keeps each island's own ties. The flops take their domain's ungated
clock, the clock port's net before the tree is built, so the tree balances them, and
the scan enable. They are not dont_touch, because the tree builder stops on a dont_touch
sink. The scan stitch takes them into the chains of their domain by place, as any other
flop, so the chain count stays 38 core and 2 fabric chains.

Island places
-------------

Islands stand on a grid over the core of 218.16 x 155.79 um, 9 x 6 squares of 24.24 x
25.96 um, at the squares' centres. An island needs two rows of 6 um, and a place is
taken only where rows hold it and no blockage touches it, so places on the macros, their
halos, the pin strips beside them and the rows kept free below the channel pair are
skipped. Further islands are added in this order:

- Fabric region: the box from the 10th to the 90th percentile of the fabric registers'
  places (104.1 to 130.7 um by 115.9 to 147.9 um). The half-pitch places inside it that
  are not the grid's own take ``fab_clk``. The grid's own places there stay on
  ``core_clk``, because 639 registers of the decision store share the region.
- Macro channels: the gap between two facing macros wider than two halos and an island,
  which is the channel pair's gap and the inner gap of each bank pair. A channel that the
  grid left empty gets one island at its centre line for each 25 um of its length.
- Unit regions: every unit with at least 50 registers must hold an island of its domain
  in the box from the 10th to the 90th percentile of its registers' places. A unit
  without one gets an island at the free place nearest the box's centre.
- Reach: an island is added at the free place nearest the register furthest from its
  domain's islands, until every register is within 30 um of routed (x plus y) length, on
  the global placement.

An island is named ``spare_<domain>_x<I>_y<J>`` by its place on the half-pitch lattice
(12.12 x 12.98 um) from the core's lower left corner, so a grid island has odd indices,
and its cells by role (``_inv0``, ``_ao32``, ``_flop1``, ``_tielo`` and so on). A change
script finds the nearest island by its name.

=====================================  ===============  ==============
Islands                                Count            Run
=====================================  ===============  ==============
grid (30 of 54 places free)            30               spare_signoff_1
fabric region, on fab_clk              4                spare_signoff_1
macro channels (3, 1, 1, 1, 1)         7                spare_signoff_1
unit regions (crossbar, sequencer)     2                spare_signoff_1
reach                                  7                spare_signoff_1
all                                    50               spare_signoff_1
=====================================  ===============  ==============

The 50 islands hold 700 cells, 500 gates, 92 core and 8 fabric flops, in 88.2 um2. The
islands' places, domains and cells are listed in the integration notes, section Spare
cells.

The spare check (``make spare-check``) reads the layout alone. It fails where a spare gate
drives a net, a spare gate input or flop data input is not on a tie net, a spare gate is
not dont_touch, a spare flop's clock does not come from its domain's clock port through
buffers and inverters alone, a spare flop is off its domain's chains, a unit region or
macro channel has no island, a fabric island lies outside the fabric region, the fabric
flops number fewer than eight, or a register lies more than 35 um of routed length from
its domain's nearest island.

Reset to output
---------------

The outside must assert each reset in step with its domain's clock, at the input delay
that the constraints give the reset pins (0 ps), and the ldpc_decoder interface, section
Resets, leaves the outcome of an out-of-step assertion open. With that rule the reset's
path through the synchronizer's clear arc to the four gated outputs must fit within the
period less the output delay and the setup uncertainty: 378 ps for sd_ready and
dec_valid and 1,220 ps for ahb_hreadyout and ahb_hresp, at SS and FF. The insertion
delay is not counted, since the outside launches the reset and captures the outputs with
the same clock. ``make reset-output-timing`` holds the final layout to these bounds with
sign-off's extraction. Layout times the same paths, with the clear arcs followed and
bounds 15 ps tighter, because the constraints bound the reset inputs by the period
alone. The same check holds the early side: an asserted reset, launched at the
constraints' input delay from the mean clock arrival, must meet every hold check that it
reaches, so that no register takes it at the edge that launched it. Only the removal
checks at the synchronizers' own clear pins, which time the release, are left out.

Metal-only changes
------------------

A change on the released layout takes spare cells of the island nearest its logic and
joins them by new wires and vias on M1 to M7, so every cell keeps its place and the base
layers, the pins, the outline and the power straps are those of the release. The
procedure is given in the integration notes, section Metal-only changes, and was tried
on a copy of the final layout (run metal_trial).

Figures
-------

===============================  ==========================  ===============
Figure                           Value                       Run
===============================  ==========================  ===============
iteration_cycles, iteration      1,152, 959.6 ns             spare_signoff_1
setup, func SS / TT / FF         +13.7 / +122.9 / +182.0 ps  spare_signoff_1
setup, shift SS                  +6.66 ns                    spare_signoff_1
hold, FF / TT / SS               +4.4 / +12.9 / +23.5 ps     spare_signoff_1
port register skew, core_clk SS  6.1 ps                      spare_signoff_1
insertion delay, core_clk, SS    225 ps                      spare_signoff_1
reset to output, SS              270.1 ps (dec_valid)        reset_output
reset assertion, early side, FF  +21.5 ps hold slack         reset_output
islands, spare cells, area       50, 700, 88.2 um2           spare_signoff_1
largest distance to an island    30.4 um core, 26.4 um fab   spare_signoff_1
SLVT cells                       0 of 84,198                 spare_signoff_1
power (estimate)                 119.5 mW                    spare_signoff_1
static IR drop, VDD (estimate)   1.00%                       spare_signoff_1
cell area, utilization           13,445 um2, 53.3%           spare_signoff_1
congestion, network region       0.75%, no overflow          spare_signoff_1
===============================  ==========================  ===============

The worst setup path is the ``sd_valid`` input into the loader's beat registers, as in
release 2.1, and the worst hold path at FF is the scan input of chain 1 into the loader.
The spare cells take 0.66% of the cell area, and utilization rises from 52.9% to 53.3%,
of which the spares' own area is 0.26 points and the rest repair on the new placement.
The SRAM paths, power and IR drop are estimates, as in release 2.1.

Releases 1.2 and 2.3: AHB port ready through a fabric reset
===========================================================

Releases 1.2 and 2.3 keep the AHB port ready with OKAY through a fabric reset (section
Resets). Release 1.2 has release 1.1's function with one column unit at 943 ps, laid out
again in release 1.0's outline and pins, and release 2.3 has release 2.2's function with
two column units at 833 ps and spare islands, laid out again in release 2.0's outline and
pins. Each takes its predecessor's place in a chip, and its views must be read again,
because the layout is new. Releases 1.0, 1.1, 2.0, 2.1 and 2.2 stay as released and
build from the same checkout.

Sources and constraints
-----------------------

``ready/rtl.patch`` changes three lines of ``ahb_regs``: the response register resets to
1, ahb_hreadyout is that register ORed with the inverted synchronized reset, and ahb_hresp
keeps an ERROR in its second cycle through the reset. It applies
after the patches of the release that it mends, ``eco/`` for release 1.2 and ``eco/``,
``dual/`` and ``fast/`` for release 2.3, in copies under ``build/ready/src`` and
``build/ready_fast/src``, whose design files are ``ready/design.json`` and
``ready_fast/design.json``. The constraints are those of releases 1.1 and 2.2, and the
sign-off configurations ``signoff/ldpc_decoder_ready.toml`` and
``signoff/ldpc_decoder_ready_fast.toml`` take the locked limits of levels
``ldpc_decoder`` and ``ldpc_decoder_spare``.

Release 1.2 runs release 1.0's stages with its pins placed from release 1.1's hand-off
LEF (``flow/ready_settings.tcl``), and release 2.3 runs release 2.2's stages with the
spare step. Both bound the reset-to-output paths in layout with ``flow/reset_bounds.tcl``,
as release 2.2 does, and ``make reset-output-timing`` times both sides of each reset on
the final layout (section Reset to output).

Verification
------------

``ready/tb.patch`` applies after the bench patches of each release. Its fabric reset
monitor demands ahb_hreadyout 1 and ahb_hresp 0 at every edge in a fabric reset, and at
every edge outside one with no transfer in its data phase. The bench's master drives IDLE,
with the block still selected, until the third edge after fab_rst_n rises. The run
test=fabric_reset then checks a zero-wait OKAY at every edge of a 4-cycle and a 12-cycle
reset with IDLE transfers addressed to the block, STATUS reads at edges 1 to 4 after the
release (0, 0, 0x3 and 0x3), a CTRL write at the second edge that is not performed,
LIMIT and TABLE writes whose wait state a reset cuts short (OKAY, not performed) or that
ended before it (performed), and an ERROR cut in its first cycle (OKAY) and in its second
(ERROR completes). The run fails on both copies without ``ready/rtl.patch``, and the fault
ready_low_in_reset, which puts the AND back, must fail it in the sign-off. The reset X
check of the final netlist (``make xprop``) takes ``+ready_in_reset`` for these releases
and then demands ahb_hreadyout 1 through the reset, and ahb_hresp 0 from the first fabric
edge of the reset on. The bench releases fab_rst_n in step,
so it does not show the fourth edge of a release out of step, which follows from the
synchronizer.

Figures
-------

===============================  ==========================  ==========================
Figure                           Release 1.2                 Release 2.3
===============================  ==========================  ==========================
iteration_cycles                 2,304                       1,152, 959.6 ns
setup, func SS / TT / FF         +51.8 / +224.5 / +287.0 ps  +5.2 / +122.6 / +179.5 ps
hold, FF, mode shift / func      +3.2 / +4.2 ps              +5.3 / +5.3 ps
reset to output, SS              301.7 ps (sd_ready),        261.5 ps (dec_valid),
                                 bound 488 ps                bound 378 ps
reset assertion, early side, FF  +34.3 ps core, +24.5 ps     +18.6 ps core, +28.4 ps
                                 fabric                      fabric
power (estimate)                 94.2 mW                     118.8 mW
static IR drop, VDD (estimate)   0.78%                       1.00%
cell area, utilization           11,089 um2, 53.2%           13,410 um2, 53.2%
congestion, network region       0.62%, no overflow          0.77%, no overflow
SLVT cells                       none                        none
Run                              ready_signoff_1             ready_fast_signoff_1
===============================  ==========================  ==========================

Release 1.2 keeps the rows below the channel pair free, as release 2.0 does, because its
first layout with the mend placed the column unit under the channel macros and read 1.24%
in the network region (run ready_layouts). Release 2.3's fabric register region holds
three spare islands, so each carries three flops. The SRAM paths, power and IR drop are
estimates, as in the releases before.

