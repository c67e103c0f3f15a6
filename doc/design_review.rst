==========================
ldpc_decoder design review
==========================

The architecture was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Rows R1 to R9 are the
faults found in that review, and rows S1 to S5 those found in a second review of the
corrected architecture. Row A1 records a later change to the architecture. Every fix is part of
the ldpc_decoder specification. Bench runs are named by their test (test=NAME).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The old copy was read at issue and the copy being built two cycles before the
       merge. At the iteration boundary the trailing columns t = 53 to 63 of slot 17 made
       their late reads on the same macro as the new iteration's first reads, two
       addresses on one read port for 11 cycles in every bank. Bubbles instead would cost
       11 cycles an iteration.
     - serious
     - Both copies are read as one word at issue, and the copy being built is forwarded
       from the write-back over the 14-cycle window.
     - test=hazard, with shifts that put one check in consecutive cycles at slot
       boundaries, over many iteration boundaries. The SRAM wrappers' one-access checks
       in every run.
   * - R2
     - Speculating past the last allowed iteration discarded about 14 issue cycles per
       codeword, giving (1,152 N + 14) / N cycles an iteration, 2,306.8 unit cycles for
       N = 10 against the bound of 2,304.
     - serious
     - No speculation on the last allowed iteration, and the next codeword issues in the
       next cycle.
     - test=workload, which must report iteration_cycles 1152 with two units
   * - R3
     - With deviations (3, element 5, slot 2) and (6, element 5, slot 11) the pair rule
       gave extra(0) = 6 while extra(5) = 3, so the message favoured a symbol that breaks
       the check.
     - serious
     - extra(0) = 0, and pairs only of different elements.
     - The model's test of that summary (test_equal_elements_at_different_slots) and
       test=ties, whose summaries hold equal elements at different slots
   * - R4
     - Software cleared enable and wrote the table in the next fabric cycle. The write
       saw enable low and a stale idle and was accepted, while the core, its synchronized
       enable still high, started a codeword that decoded its first slots with old
       entries and the rest with new ones.
     - serious
     - The core holds IN_USE, taken with the enable. Enable and in-use cross as a request
       and acknowledge pair, and the fabric accepts a table write only after the core has
       acknowledged enable low. The fabric's copies reset to busy.
     - test=retable, which clears enable and writes the table at once while a codeword's
       last beat arrives, over the phase offsets of the two clocks. test=ahb.
   * - R5
     - The architecture had the core read the table only while enable was high, and also had the
       codeword in decode finish after a fabric reset, which clears enable. No bench could
       meet both.
     - serious
     - The core reads the table under its own IN_USE, and clearing enable, by a write or
       a fabric reset, lets the codeword in decode finish.
     - test=fabric_reset, with a fabric reset mid-codeword whose output stays bit-exact
       and table writes answered ERROR until the core reports idle
   * - R6
     - All 267 signal pins of the 256x128 macro lie on its x = 0 edge on M4, under its own
       M4 obstruction. Rotated, that edge runs horizontally like M4, and every pin needs a
       via whose enclosure overlaps the obstruction.
     - serious
     - Every macro unrotated (R0 or MY), the channel pair facing at mid-west with the
       loader between.
     - The floorplan check of macro orientations, and a trial global and detailed route
       without pin-access faults before the outline freezes (not yet run)
   * - R7
     - Both units fetched from the single-port channel macro at t = 0, 10, ... 60, seven
       collisions a slot.
     - minor
     - Unit B fetches one cycle after unit A, each into a one-word prefetch register.
     - The SRAM wrapper's one-access check in every bench run
   * - R8
     - The decision-store blocks advance at the last stage, so a column's old decision
       lies deeper by the number of its slot's columns still in flight. The count changes
       with bubbles and at the repeated slot of an iteration boundary, and a fixed tap
       read a wrong decision.
     - minor
     - The read depth is selected from that count.
     - test=backpressure, with output back-pressure that puts bubbles inside the pipeline
   * - R9
     - With the counts held in the core, the next handshake after a fabric reset restored
       the old total.
     - minor
     - The counters are in the fabric domain and count events that cross from the core.
       The crossing itself was changed again by S4.
     - test=fabric_reset, which reads the counts from zero
   * - S1
     - A missing element read 31. With every LLR at +-3 and one wrong bit, the tie rules
       fill a check's copy with slot 0's four deviations. beta is none of their elements,
       so every correct column of the check reads extra(beta) = 31 for its own symbol and
       flips.
     - serious
     - An element with no candidate reads min(31, r_3 + K_MISSING), with K_MISSING = 1.
     - The model's test of that case (test_single_error_among_ties) and test=ties
   * - S2
     - IN_USE was cleared when codeword k's output was done while k + 1 was still in
       decode, so the table could be rewritten under k + 1.
     - serious
     - IN_USE is held while any codeword is in decode or has output pending, and ACK
       falls only after IN_USE is low.
     - test=retable, with table writes refused while a later codeword decodes
   * - S3
     - With enable cleared and the next codeword loaded, the output-only pass did not run,
       because it ran only when no codeword waited. The result of codeword k never
       appeared and the core never reached idle.
     - serious
     - The output-only pass runs whenever no codeword can start.
     - test=retable and test=fabric_reset, each clearing enable with a codeword loaded
   * - S4
     - A reset of one domain alone added false counts through the toggle synchronizers,
       since an odd number of events left a toggle at 1.
     - minor
     - Each event crosses as a four-phase level request. The fabric counts rising edges,
       and its synchronizer and edge history reset to 1.
     - test=core_reset, test=fabric_reset and test=reset_phases, which applies each
       reset in every cycle of a handshake
   * - S5
     - After a core reset in mid-codeword the input framing could stay wrong for good,
       because no rule covered sd_last.
     - serious
     - Framing rules for a short and a long codeword, given in the ldpc_decoder
       interface, section Framing.
     - test=framing, test=core_reset and the model's test_framing_errors_dropped
   * - A1
     - With the merge in the column unit, the one-cycle loop from a bank's write-back
       register through forwarding and merge back to that register crossed the
       wire-limited centre twice, from the bank to the unit and back.
     - change
     - The merge is in ``check_bank``. The unit sends its four entries and syndrome term
       per port to the bank, and the loop stays inside one bank.
     - test=hazard and test=workload, bit-exact with the model. The timing of the merge
       loop at sign-off is to be measured.
