==========================
ldpc_decoder design review
==========================

The architecture was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Rows R1 to R9 are the
faults found in that review, and rows S1 to S5 those found in a second review of the
corrected architecture. Row A1 records a later change to the architecture, and the
changed plan was reviewed again (section Changed plan). Rows U1 to U3 are the faults
found when the sizing was reviewed against the first synthesis (section One column
unit). Rows E1 to E5 and C1 to C6 are the faults found in the two reviews of the counter
ECO of release 1.1 (section Counter ECO). Rows D1 to D8 are the findings of the two
reviews of the two-unit derivative, release 2.0 (section Two-unit derivative), and rows
F1 to F18 those of the two reviews of its speed grade, release 2.1 (section Speed
grade at 833 ps), and rows P1 to P8 those of the two reviews of release 2.2 with spare
cells (section Spare cells). Rows H1 to H7 are the faults of the AHB port in a fabric
reset and of the reset constraints that releases 1.2 and 2.3 mend, and of the mend itself
(section Ready through a fabric reset). Every fix is part of the
ldpc_decoder specification or the ldpc_decoder interface. Bench runs are named by their
test (test=NAME).

Architecture
============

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
     - test=workload, which must report iteration_cycles 2304 with one unit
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
     - The floorplan check of macro orientations, and the trial route of the first
       placement, which found an access point for every macro pin (run record Macro pin
       access and the floorplan check)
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
     - test=core_reset, test=fabric_reset and test=reset_sweep, which applies each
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
     - test=hazard and test=workload, bit-exact with the model. At the first placement
       (run place_1) the merge path had 63.8 ps of slack, and every setup path met at
       sign-off (run signoff_1, worst +27.6 ps).

Changed plan
============

The specification and the interface, as changed by row A1 and by the first RTL, were
reviewed again in the same way. Rows F1 to F14 are the faults found. Where the RTL
already held, the fix column says so, and the documents now state what it does.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With the core enabled and idle, CTRL writes of 0, 1 and 0 in consecutive cycles
       raised REQ again on a stale synchronized ACK, so the core pulsed ACK and WRITABLE
       was 1 for one fabric cycle while a codeword could start.
     - serious
     - REQ rises only when ENABLE is 1 and the synchronized ACK is 0, and falls only
       when ENABLE is 0 and the synchronized ACK is 1, so ACK never pulses.
     - test=reset_sweep, with enable pulses over the phase offsets of the two clocks
       and STATUS polled every cycle (not yet seen passing)
   * - F2
     - A reset asserted just after a clock edge left sd_ready, dec_valid and
       ahb_hreadyout at their register values until the next edge, so a transfer could
       complete into a domain already in reset.
     - serious
     - sd_ready, dec_valid, ahb_hreadyout and ahb_hresp are ANDed with the synchronized
       reset, which the synchronizer's clear asserts without waiting for an edge, so they
       are 0 through the reset, and sd_ready and ahb_hreadyout rise at the third edge after
       the reset input rises. From releases 1.2 and 2.3, ahb_hreadyout is ORed with the
       inverted synchronized reset instead and is 1 with ahb_hresp 0 through a fabric
       reset, and the port takes no address phase until the third edge (row H1).
     - test=core_reset and test=fabric_reset, with an access in the first cycle after
       each reset
   * - F3
     - The boundary table carried kill with the merge inputs, which are registered
       before the verdict, so after an even iteration the first speculative column would
       write and push and shift 128 output symbols.
     - serious
     - Held in the RTL. The verdict register acts directly. Kill in E + 14 gates the
       write enable and the push of the first speculative column, which is already in
       W, and every column that W could forward to is killed in the same cycle. The
       specification's text and boundary table are corrected.
     - test=stop, bit-exact, with codewords that converge after iterations 1 and 2
   * - F4
     - A core reset within about 4 core cycles after a status beat cleared the done
       request before the fabric sampled it, so a codeword that was sent was not
       counted.
     - minor
     - None in the RTL, because the loss needs a reset inside the handshake. The
       interface states that such a codeword may or may not be counted.
     - test=reset_sweep, with the core reset stepped through the counter handshake
       from the status beat on
   * - F5
     - The reset value of the core's REQ synchronizer was not given, and a value of 1
       would let a core reset while WRITABLE raise ACK and drop WRITABLE with ENABLE at
       0.
     - minor
     - Held in the RTL. The synchronizer resets to 0, which the specification now
       states.
     - test=reset_sweep, with the core reset in each phase of the enable handshake
   * - F6
     - Both fabric-reset rows said that a loaded codeword stays loaded, yet the core
       sees REQ fall a few core cycles after the fabric reset, and a codeword that
       reaches its start in that window starts and runs.
     - minor
     - Both rows now allow that start, as the row for clearing ENABLE already did.
     - test=fabric_reset, which accepts either outcome in the window
   * - F7
     - With LIMIT even and no codeword to start, the output-only pass starts in E while
       slot 0 still pushes until E + 13, so a pop in the step's own cycle would send a
       decision of the previous iteration.
     - minor
     - Held in the RTL. Pass steps travel the stages like columns and pop in their cycle
       14, after the last push. The specification now states it.
     - test=stop, with codewords that reach an even limit with no codeword waiting
   * - F8
     - After a reset no codeword has output pending, yet the first codeword's first
       iteration would send 2,048 decisions from a store of unknown content.
     - minor
     - Held in the RTL. An output-pending flag, cleared by every reset, decides whether a
       first iteration sends output. The specification now states it.
     - test=core_reset, in which the first codeword after each reset gives exactly its
       own 129 beats
   * - F9
     - With one unit, a depth counted by slot gave column (2p + 1, t = 0) a depth of 14
       in its own block, where the entry it needs is the oldest.
     - minor
     - Held in the RTL. The store has one block per block column, and the depth counts
       live columns of the same block column.
     - Every testbench run, since the testbench takes ``COLUMN_UNITS`` = 1 from the
       package, bit-exact with the model. test=hazard puts one check in consecutive
       cycles at slot boundaries.
   * - F10
     - A write-back match in a column's cycle 0 or 1 had no carried copy to land in,
       because the read word is registered only at the end of cycle 1.
     - minor
     - Held in the RTL. The bank keeps a side register that captures W on such a match
       and replaces the build copy in cycle 2. An assertion checks that it never meets
       a second match.
     - test=hazard, with shifts that put one check in consecutive cycles at slot
       boundaries
   * - F11
     - The first fetch of the next codeword comes before E, so a start allowed whenever
       its macro is complete in E could meet the loader's last write on the single
       port.
     - minor
     - Held in the RTL. The next codeword is taken only if its macro is complete in
       E - 5, when the next slot is planned. The loader raises cw_ready the cycle after
       its last write, and the first fetch follows the take by one cycle. A codeword
       completed later waits for the output-only pass.
     - The SRAM wrapper's one-access check and the loader's take assertion in every
       run. test=handoff, which searches the release of the next codeword's last beat
       for the cycle where that codeword stops being taken at the end of a last allowed
       iteration, then releases it in each of the six cycles either side, bit-exact and
       with the outcome changing once.
   * - F12
     - The port budget of 488 ps was counted from the clock at the pin, but the ``dec_``
       output registers get their clock after the insertion delay of the tree, about
       300 ps by estimate.
     - minor
     - The specification derives the ``dec_`` budget as 488 ps minus the insertion
       delay L, and the ``sd_`` hold check against L.
     - The sign-off clocks and sdc checks passed on the routed block, with a mean
       insertion delay of 213 ps and port register skew of 8.3 ps (run signoff_1)
   * - F13
     - The interface promised a zero-wait OKAY for every read yet listed ERROR for
       unmapped reads, and it did not say whether a LIMIT or TABLE write with a wrong
       size waits before its ERROR.
     - minor
     - The interface gives the response of each transfer as built. Reads of mapped
       registers and CTRL writes get a zero-wait OKAY, address, size, alignment and
       read-only errors the two-cycle ERROR at once, and LIMIT and TABLE writes one wait
       state before OKAY or ERROR.
     - test=ahb, and the register block's unit testbench
   * - F14
     - The sizes gave no power grid or IR drop against the 3% limit, and with power on
       M9 alone a strap pitch of 40 um would already drop about 21.6 mV.
     - minor
     - The specification derives the grid as built. The first grid (M9 straps every
       6.144 um a net, single-cut stacks) dropped 5.27% at the register-file macros
       (run signoff_1). The grid now has a strap of each net every 3.072 um and
       multi-cut stacks onto the macro pins.
     - The sign-off static IR analysis: 1.22% on VDD and 0.74% on VSS (run route_4)

One column unit
===============

The sizing was reviewed against the first full-size synthesis and the plan's rule that
the first synthesis sets the number of column units. Rows U1 to U3 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Two units were kept at 73,553 cells, although one unit (58,898 cells) lies
       nearer the estimate of about 50,000 cells, and the outline of 34,680 um2 was
       derived from the two-unit synthesis.
     - serious
     - ``COLUMN_UNITS`` = 1, held once in ``ldpc_pkg``. The outline was derived again
       from 46% of the one-unit synthesis, a die of 30,418 um2 against the locked
       31,000 um2, and the floorplan laid out again for one unit.
     - The sign-off goals die_area_um2 and iteration_unit_cycles, and the floorplan
       check of the flow
   * - U2
     - The testbench held its own unit count of 2 and passed nothing to the design, so
       its windows were sized for 1,152 cycles an iteration. The race trial's window of
       4 x 1,152 + 400 cycles is shorter than one one-unit codeword at LIMIT 3.
     - serious
     - The testbench takes the unit count from ``ldpc_pkg`` and scales every window,
       watchdog and bound with the iteration length.
     - test=workload (2,304 cycles an iteration, one unit), and a planted start
       without enable that test=retable catches (a fault of the sign-off configuration)
   * - U3
     - At the one-unit core width the band of the channel pair and four bank pairs
       filled the core to about 1 um, the output formatter lost its rows at mid-height
       east, and the macro stage checked the band's unsnapped width, so a core about
       202 um wide passed the check and then placed a macro outside the core.
     - serious
     - The bank pairs stand as a 2 x 2 block against the channel pair with the crossbar
       between them, and the macro stage checks each macro's snapped location against
       the core.
     - The macro stage's check, seen to fail on a core too narrow (a fault of the
       sign-off configuration), and run record Floorplan at one column unit

Counter ECO
===========

The first change after release 1.0 was planned as counters cleared by a write. A review
of that plan against the released interface, register RTL and sign-off configuration gave
rows E1 to E5, and the plan became the SAMPLE command of the specification, section
ECO 1. The ECO plan (the patch, the registers that change, the cone transfer, placement,
scan, clock sinks, the frozen table and the targets) was then reviewed again, by working
cases in fabric cycles, and gave rows C1 to C6.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - DONE_COUNT reads 100 and is cleared by the next write. An event between the
       read's address phase and the clear's data phase, tens of cycles with a CPU and a
       bridge between, is in neither interval, and clearing FAIL_COUNT before
       DONE_COUNT across one failing codeword starts the interval with one fail and no
       done.
     - serious
     - A SAMPLE write copies both counters into read-only sample registers and clears
       both at one edge, and an event on that edge goes into the new interval. The
       release registers are unchanged.
     - The ECO bench's sample runs, swept over the clocks' phase, and the check in every
       run that samples and counts add up to the status beats sent
   * - E2
     - Carrying only the counters' cones leaves the decode treating the new addresses as
       unmapped and the read path without the samples, so the master sees ERROR while
       the counters change.
     - serious
     - Every register whose next state differs is found by an equivalence run of the
       release netlist against the patched synthesis before the transplant (163
       registers).
     - The ECO sign-off's equiv check, and the equivalence checks of the transplanted and
       final netlists against the patched RTL
   * - E3
     - A clear, an increment and a read of one counter on one edge had two answers (1
       by the plan, 0 by the release's rule).
     - minor
     - Reads keep the release rule with no bypass: a read returns the register as it
       stands in its address phase.
     - The ECO bench's reads of every counter and sample register in a SAMPLE write's
       data phase
   * - E4
     - The frozen table held fixed what a functional ECO must change: new flops are new
       clock sinks, removed gates fail placement, and logic, netlist and base layers
       change.
     - minor
     - Keep ports, pins, pin order, outline, placement and clock tree, list the new flops
       and removed cells as exceptions with a reason, and keep M8 and M9.
     - The ECO sign-off's frozen check
   * - E5
     - The repair resizes cells, and no target bounded them.
     - minor
     - A target on cells resized beside those on cells added, removed and moved and nets
       rerouted.
     - The ECO sign-off's goals
   * - C1
     - Software writes SAMPLE and reads DONE_SAMPLE in the next transfer. On AHB-Lite
       that read's address phase is the write's data phase, so it returns the previous
       sample, and a FAIL_SAMPLE read after it returns the new one: two intervals are
       paired.
     - serious
     - Not fixed in the RTL, because the read rule is fixed by the requirements (E3).
       The interface's Programming section requires one other transfer or an idle cycle
       between the SAMPLE write and the first read of a sample register.
     - The ECO bench's read of each sample register in a SAMPLE write's data phase, which
       expects the previous sample
   * - C2
     - The cells_added and cells_removed bounds leave out the fill cells that the ECO
       removes beside new cells and adds again.
     - serious
     - None, because it is not a fault: the frozen check's figures do not count fill cells. A trial on
       release 1.0's database with ten fill cells removed gave cells_removed = 0, and an
       exception that names a fill cell matches no change and fails.
     - The ECO sign-off's goals and frozen check
   * - C3
     - The repair adds buffers after placement, and a legalization with the start cells
       unlocked moves them, which breaks the placement keep and cells_moved = 0.
     - serious
     - Start cells are locked, and held at their size, around every legalization of the
       ECO, and each ECO stage stops if a start cell has moved.
     - The ECO stages' own stop, and the frozen check's placement keep and cells_moved
       goal
   * - C4
     - DONE_COUNT at 0xFFFFFFFF with an event on the sample edge gives a sample of
       0xFFFFFFFF and a count of 1, a sum of 2^32 where release 1.0 shows 0.
     - minor
     - The interface says that samples and counts add up modulo 2^32.
     - The bench's sum check, taken modulo 2^32
   * - C5
     - The plan listed no test patch. A mutant that drops the explicit read of SAMPLE
       returns TABLE[70], non-zero once the table is written, and the release's tests
       that expect ERROR at 0x018 to 0x020 fail.
     - minor
     - The test patch ``eco/tb.patch`` reads SAMPLE after the table is written, and the
       release's expectations for the new addresses follow the interface.
     - The ECO bench and its mutants
   * - C6
     - The plan spoke of 64 new registers and gave the release's fabric chain lengths as
       the ECO's.
     - minor
     - The specification counts 65 registers (the pending flag included), and the ECO's
       chains are measured on its layout.
     - The scan stage's report and the scan flush of the ECO layout


Two-unit derivative
===================

Release 2.0 runs two column units, in an outline of its own, with release 1.1's function.
Its plan was reviewed before the derivative's work began and gave rows D1 and D2. A
second review, by working cases through the two-unit copy of the RTL and its bench,
gave rows D3 to D8. It found no fault in the schedule, the forwarding window, the bank
ports, the crossbar, the decision store's halves, the output formatter, the channel
fetch, the iteration boundary, the sample counters, resets, scan, pins or the grid at
two units.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The two-unit congestion figure of run signoff_2 covered the whole core. The
       network region's own figure was not known, and with the band placed freely it
       read 1.08%, over the limit of 1%, because unit 1 reached west under the channel
       pair and the region took in the supply stacks over the east channel macro.
     - serious
     - The floorplan was chosen at global route from five layouts of the same netlist.
       The band stays, and the rows below the channel pair are kept free in global
       placement, which gives 0.71%. The outline was not enlarged.
     - Run dual_floorplan, and ``make congestion`` on the final layout
   * - D2
     - The plan kept the scan port count and also listed the chain count among the
       derivative's own settings. Any other count leaves scan outputs tied low or chains
       without a port.
     - minor
     - The count stays 38 core and 2 fabric chains, and only the chains' balance is the
       derivative's (522 and 455 flops).
     - The scan flush of all 40 chains, and the placement check's chain table
   * - D3
     - CI ran none of the derivative's checks. Changing ``fetch_b <= fetch_b_wait &&
       !kill`` to ``fetch_b <= fetch_event`` in the sequencer changes nothing at one unit,
       where ``fetch_b`` drives no logic, so it would land unseen. At two units both units
       fetch in one cycle, and test=workload stops at 9.33 us on the channel macro's
       one-access check.
     - serious
     - ``make ci`` runs the derivative's bench checks, its flow through global placement,
       its equivalence proof and its early sign-off beside release 1.x's.
     - CI (``make ci``)
   * - D4
     - The derivative's CI ran its bench only. The release's mutants and coverage run on
       the one-unit build, where the logic used only at two units (the second fetch, the
       second unit's formatter entries, the second store half, the crossbar's four
       ports) is constant or absent, so no mutant is ever drawn in it. Survivor 96 of
       release 1.0 (``fetched`` in the channel buffer) reaches the output at two units.
     - minor
     - The derivative's CI runs coverage and mutants on the two-unit copy, and the
       proofs of release 1.x are run again at two units.
     - Run dual_bench and CI
   * - D5
     - The two flows could not run side by side. The equivalence folder was fixed and
       emptied by each run, the early sign-off always read release 1.0's configuration,
       and the equivalence reference was the one-unit RTL.
     - minor
     - The derivative's equivalence has its own folder and takes the two-unit copy as its
       reference, and the early sign-off reads the configuration of the layout in hand.
     - CI, where both flows run at once
   * - D6
     - The locked files hold rtl/, tb/ and the limits, not the patches and run list that
       make the derivative. A hunk added to the bench patch could change the printed
       iteration figure that the goal judges, and the lock would still pass.
     - minor
     - Open at release 2.0. The locked set is kept outside the project. The bench patch
       and the derivative's design file are committed and listed in the release notes with
       the commit that signed them off. Closed at release 2.1, whose lock holds the ECO's
       and the derivative's RTL and test patches as released.
     - The lock check of release 2.1's sign-off
   * - D7
     - The derivative's outline is not in its locked limits, which hold only the die's
       ceiling of 35,500 um2. A core of 219.78 x 157.14 um (45.3%) would pass the
       floorplan check and the die limit after integration had planned for another
       outline.
     - minor
     - The layout targets check holds the core to the outline frozen in the settings
       (218.160 x 155.790 um), and the integration notes give the die.
     - ``make layout-targets``, seen to fail once on a changed outline
   * - D8
     - None fails. The plan gave about 3% of room under the die ceiling, and the
       derivative's synthesis leaves 2.0% (a die of 34,800 um2), because the counters and
       the new synthesis add 149 um2, not 50.
     - none
     - The specification gives the measured figures.
     - Run dual_floorplan

Speed grade at 833 ps
=====================

Release 2.1 is release 2.0's function in release 2.0's outline and pins at a core clock
of 833 ps, with SLVT allowed on up to 32% of the cells. Its plan was reviewed before the
work began and gave rows F1 to F8. A second review, of the plan, the specification, the
locked limits and the first set-up against the requirements, gave rows F9 to F17, and
the bench at 833 ps gave row F18. It
found no fault in the speed-up arithmetic, the ports' 378 ps share, the iteration time
(1,152 x 0.833 = 959.6 ns), the die goal, the crossing bounds or the bench's and power
workload's clock.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With the 30 ps uncertainty the block's share of an ``sd_`` or ``dec_`` path falls
       from 488 to 378 ps, and release 2.0's ``sd_`` inputs (+62.6 ps) and ``dec_ready``
       (+95.4 ps) would read -47.4 and -14.6 ps at 833 ps unchanged.
     - serious
     - The layout is made from a synthesis at 833 ps and repaired at 833 ps, and the
       ports keep their registers and cycle. No port group fails on the final layout.
     - Sign-off's port budgets, and the port timing table of release 2.1 at SS and FF
   * - F2
     - Synthesis and repair see SLVT at no area cost, so nothing bounded its share.
     - serious
     - Synthesis with LVT and RVT only, SLVT kept out of repair, the tree, hold repair and
       fill, and a bounded swap after each setup repair. The layout targets check counts
       the share of every stage's database and fails above 32%.
     - ``make layout-targets`` and ``make stage-vt-shares``, and the fault slvt_over_cap
   * - F3
     - The worst paths must be 72.8 ps (8.3%) faster, and every path with under 110 ps of
       slack at 943 ps fails.
     - minor
     - The paths are read on release 2.0's layout timed at 833 ps.
     - Run fast_baseline
   * - F4
     - The macro read paths were to be read first, though they have about 500 ps to
       spare and the merge and the ports lead.
     - minor
     - As F3.
     - Run fast_baseline
   * - F5
     - A die of 232.000 x 150.000 um meets the die area goal.
     - minor
     - The layout targets check holds the die and the core to release 2.0's, and the pins
       to release 2.0's pin table. The pins are placed from release 2.0's hand-off LEF.
     - ``make layout-targets``, and the fault moved_pin
   * - F6
     - The functional constraints state 943 ps in four places, and the bench and the power
       workload read the design file's 0.943 ns.
     - minor
     - The speed grade's constraints are generated at 833 ps from release 1.0's, whose
       file keeps its content, and it has a design file of its own.
     - ``make fast-sdc-check``, sign-off's sdc and power checks, and the DEF content sums
       of releases 1.0 and 2.0 in ``make signoff``
   * - F7
     - The macro power estimates were those of 1.06 GHz.
     - minor
     - The limits take them scaled to 1.2 GHz, 1.70 and 3.40 mW.
     - Sign-off's power and IR checks
   * - F8
     - The power and drop estimates were too high.
     - minor
     - About 119 mW and 1.0% of drop are expected.
     - Sign-off's power and IR checks
   * - F9
     - The hand-off constraints and the project side of their check read the functional
       SDC by mode name, so both were written at 943 ps for release 2.1 and the check
       agreed within 0.1 ps.
     - serious
     - Both read the layout's own functional SDC, and the check holds every hand-off
       clock period to the limits of the layout's configuration.
     - ``make sdc-check``, whose period check was seen to fail on release 2.0's hand-off
       SDC against release 2.1's limits
   * - F10
     - The outline and pins are held, but a new clock tree moves the insertion delay that
       a top balanced against release 2.0 (234 ps at SS), and faster output registers
       would make clock-to-output earlier at FF.
     - serious
     - The integration notes give release 2.1's insertion delay and port timing beside
       release 2.0's, and state that a top must be timed again with release 2.1's views.
       No output register is SLVT.
     - The port timing table of release 2.1, checked against its views by ``make
       sdc-check``
   * - F11
     - The plan's budget table missed the worst group, the sequencer's schedule address
       at -72.8 ps, put the merge at -46 ps against -63.3 ps measured, and aimed the
       ``dec_ready`` fix at the output formatter, where the worst path of that port ends
       in the sequencer.
     - serious
     - The groups are taken from release 2.0's layout timed at 833 ps.
     - Run fast_baseline
   * - F12
     - The plan went straight to SLVT, though the failing paths are RVT and LVT is free.
       An RVT cell swapped to SLVT spends the cap for two flavour steps.
     - minor
     - The swap takes one flavour step at a time, RVT to LVT without a bound and LVT to
       SLVT under the cap. The final layout needed no SLVT.
     - Run fast_trial, and the SLVT share in the run table
   * - F13
     - The counting rule of the SLVT share was not written down, the check left physical
       cells out without looking at their flavour, and the limit could be raised from the
       environment.
     - minor
     - Every standard cell with a function counts (clock, tie and hold cells included),
       and a physical cell must not be SLVT. The environment can only tighten the limit.
     - ``make layout-targets``, seen to fail on the fault slvt_over_cap. No SLVT filler
       was planted.
   * - F14
     - The requirements count 1.5 and 3 mW for the macros, and the limits 1.70 and
       3.40 mW.
     - minor
     - Not changed. The requirements' figures are estimates of dynamic power for the
       1.06 GHz part, and they scale with the clock. The higher figures count more
       current, so the drop check is the stricter for them.
     - Sign-off's power and IR checks
   * - F15
     - The reset-to-output path of the gated outputs is untimed. Its bound falls from
       518 to 408 ps (833 ps less the 425 ps output delay), and the timer follows no
       clear arc by default.
     - minor
     - Open, as in release 2.0.
     - None
   * - F16
     - The crossing figures and the bench's sweeps were sized for 943 ps. At 833 ps the
       clock ratio is 3.0012, so the phase of the two clocks drifts 1 ps a fabric cycle
       and each trial of a run sees nearly one phase.
     - minor
     - The windows and bounds of every run were checked at 833 ps against 943 ps, and
       each run passes every phase offset at least five times by the drift. A run's
       trials see nearly one phase, which the windows counted in core cycles allow.
     - Run fast_bench
   * - F17
     - The speed grade was not yet wired into the sign-off, CI or the release checks.
     - minor
     - ``make signoff`` signs off release 2.1 and checks release 2.0's final DEF sum, and
       CI runs a lane of its own.
     - ``make -n signoff`` and CI
   * - F18
     - Release 2.0's bench fails at 833 ps in test=reset_sweep. A core reset 0 cycles
       after a status beat clears the done request within one or two core cycles, which
       the fabric may miss, as the interface allows, but the counter check demanded the
       count. At 943 ps a fabric edge fell inside the pulse by the clocks' phase.
     - serious
     - ``fast/tb.patch`` leaves open a status beat sent less than one core period and one
       fabric period before a fall of core_rst_n. The speed grade's patch therefore
       changes one check of the released bench, beside the cases it adds. Release 2.0's
       bench stays as released.
     - test=reset_sweep, whose check still fails on a copy whose done request comes four
       core cycles late (run fast_bench)

Spare cells
===========

Release 2.2 is release 2.1 laid out again with islands of unused cells for metal-only
changes, with its reset-to-output paths timed. Its plan was reviewed before the work
began and gave rows P1 to P3. A second review, of the plan, the specification and the
first spare step against release 2.1's layout, gave rows P4 to P8. It found no fault in
equivalence with spare flops whose outputs reach only the next scan input, the reset X
check and scan flush, the chain lengths (at most 525 of 800 flops), the tie nets'
electrical limits, LVS and antenna checks with open spare outputs, power annotation, the
added clock sinks, the congestion headroom or the metal-only procedure.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A reset that falls 100 ps before an edge is taken by the loader at that edge, while
       sd_ready falls only about 60 ps before it, too late for the outside, which sends a
       beat that is dropped. A path bound alone passes this case.
     - serious
     - The outside asserts each reset in step with its clock, at the constraints' input
       delay, and the interface leaves the outcome of an out-of-step assertion open. The
       paths through the synchronizers' clear arcs are timed against 378 ps and
       1,220 ps at SS and FF (row F15 of release 2.1 is closed in release 2.2).
     - ``make reset-output-timing``, seen to fail on the fault loaded_reset_net and on
       the first layout with spares (run spare_trial)
   * - P2
     - A straight-line distance understates the routed length, and a grid column misses
       the channel pair's gap in about one case of three, leaving registers about 40 um
       from an island.
     - minor
     - Distances are routed (x plus y) length, every macro channel holds islands, and
       the spare check fails above 35 um.
     - ``make spare-check``, seen to fail on the fault spare_gate_driving and on release
       2.1's layout
   * - P3
     - The 25 um grid gives the fabric domain about four spare flops.
     - minor
     - The fabric register region takes islands at half the pitch, and the check fails
       below eight fabric flops.
     - ``make spare-check``
   * - P4
     - The reset paths were put at 403 ps for dec_valid on release 2.1 by hand, and the
       constraints' one-cycle bound on the reset inputs (833 ps less the output delay)
       would pass them. The reset input delay counts from the ideal edge while the other
       ports count from the mean clock arrival, and with the hold false path from the
       reset pins nothing checks that a reset cannot reach the logic at the edge that
       launched it.
     - serious
     - The project's check holds input delay plus path to 378 ps, which is right for
       both references because the outside launches the reset and captures the outputs
       with the same balanced clock, so the insertion delay is common to both ends. The
       timer measured 332.5 ps on release 2.1. On the first release 2.2 layout dec_valid
       read 380.8 ps, so layout now times these paths with the clear arcs followed and
       bounds 15 ps under the project's, and release 2.2 reads 270.1 ps. The same
       check times the early side: with the hold false path lifted and the reset
       launched at the mean clock arrival, every hold check that a reset reaches must
       be met, the removal checks at the synchronizer's clear pins aside. Release 2.2
       reads +21.5 ps at FF, at the second synchronizer flop, and +69.1 ps at the
       nearest register outside the synchronizers.
     - ``make reset-output-timing`` (runs reset_output, spare_trial), seen to fail on
       the faults loaded_reset_net (late side) and raw_reset_register (early side)
   * - P5
     - With the fabric region's islands all on fab_clk, 639 core registers of the
       decision store inside it would lie over 35 um from a core island for most grid
       origins, and an island in the middle of the 84 um channel pair's gap leaves its
       ends 43 um away.
     - minor
     - The grid's own islands stay on core_clk inside the fabric region and the
       half-pitch places between them take fab_clk, a channel holds one island for
       each 25 um of its length, and the spare step adds islands beside the register
       furthest from its domain's islands until every register is within 30 um.
     - ``make spare-check``: 30.4 um core, 26.4 um fabric (run spare_signoff_1)
   * - P6
     - CI stopped at global placement, before the spare step, and a first draft took the
       0.3 um gaps between bank pairs for channels.
     - minor
     - CI builds release 2.2 through placement with the spare step and runs the spare
       check, and a channel must be wider than two halos and an island.
     - CI's release 2.2 lane
   * - P7
     - The flow's tie repair gives each load its own tie unless the tie or its net is
       dont_touch, which would replace each island's ties by about 28 cells.
     - minor
     - The ties and tie nets of the islands are dont_touch as well as the gates. The
       detailed placement stage reports the 50 spare ties as held.
     - ``make spare-check`` (gate inputs on tie nets), and the log of the detailed
       placement stage
   * - P8
     - The LVT spare flop's clock-to-output at FF is about 8 ps shorter than the RVT
       register's, against +3.5 ps of hold at FF in release 2.1.
     - minor
     - Not changed, since a metal-only change can't change a cell's flavour and LVT
       serves setup. The spare flops' own scan paths are repaired by the flow, and the
       metal-only procedure times a change at FF before it is released.
     - Sign-off's hold at FF on release 2.2, and the metal-only procedure of the
       integration notes

Ready through a fabric reset
============================

Releases 1.2 and 2.3 have the functions of releases 1.1 and 2.2 with the AHB port ready
through a fabric reset, laid out again in their outlines and pins, with the hold side of
both reset inputs timed. Rows H1 to H3 are the faults that they mend. A review of the
change, which worked transfers cut by a reset through the patched RTL and checked the
bench, the reset checks and the documents against it, gave rows H4 to H7.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A STATUS read at fabric edge n gets its zero-wait OKAY at edge n + 1, and
       fab_rst_n falls just after it, in step, for 4 to 8 cycles while the master drives
       IDLE and the bus multiplexer still selects the block. ahb_hreadyout, ANDed with the
       synchronized reset, is 0 at every edge of the reset and at the first three after
       it, so HREADY of the whole bus is low and every master stalls, against AMBA
       AHB-Lite, section Reset. A block held in reset while unused stalls the bus for good.
     - serious
     - The response register resets to 1 and ahb_hreadyout is ORed with the inverted
       synchronized reset (``ready/rtl.patch``), so the port answers every cycle of the
       reset with a zero-wait OKAY. ahb_hresp stays ANDed with the reset. Releases 1.0,
       1.1, 2.0, 2.1 and 2.2 keep the fault.
     - test=fabric_reset, with resets of the minimum length and a longer one, which fails
       on the copy without the mend and on the fault ready_low_in_reset
   * - H2
     - With the port ready through the reset, a master that addresses the block at the
       first or second edge after fab_rst_n rises gets OKAY for a transfer that is not
       performed (a write is lost, a read returns 0).
     - minor
     - The interface names the third edge after fab_rst_n rises as the first at which the
       block takes an address phase, and states that an earlier one is ignored.
     - test=fabric_reset, whose address phases at the first and second edges are ignored
   * - H3
     - The functional constraints take the hold check off both reset inputs, and the
       sign-off configurations give the reset crossings the reason that the resets assert
       asynchronously, against the interface's rule that each is asserted in step with
       its clock. The early side was timed only on release 2.2, and the first layout of
       release 1.2, without layout bounds on the reset paths, read 584.7 ps from
       core_rst_n to sd_ready at SS against 488 ps.
     - serious
     - The written reasons state the in-step rule and name the reset check, which runs
       inside ``make signoff`` on releases 1.2, 2.2 and 2.3, and release 1.2 is laid out
       with the bounds of ``flow/reset_bounds.tcl`` as releases 2.2 and 2.3 are. Releases
       1.0, 1.1, 2.0 and 2.1 are not laid out again, and their hold side stays untimed.
     - ``make reset-output-timing`` on releases 1.2 and 2.3, seen to fail on the first
       layout of release 1.2 and on the faults loaded_reset_net and raw_reset_register
   * - H4
     - A read of an unmapped address gets the first cycle of its ERROR at edge n + 1, and
       fab_rst_n falls just after that edge. With ahb_hresp ANDed with the synchronized
       reset, edge n + 2 shows ahb_hreadyout 1 and ahb_hresp 0, an OKAY after a first
       ERROR cycle, which AMBA AHB-Lite does not allow.
     - serious
     - ahb_hresp is the error register ANDed with the synchronized reset ORed with the
       response register, so an ERROR in its second cycle completes, and one in its first
       cycle becomes a zero-wait OKAY. At power-up, with both registers unknown, ahb_hresp
       then takes its reset level at the first fabric edge of the reset, while the masters
       are in reset too.
     - test=fabric_reset, with the reset in each cycle of an ERROR, which fails on the first
       patch without this term
   * - H5
     - The reset X check still demanded ahb_hreadyout 0 through the reset, so it failed on
       both new layouts, and the fault reset_cut, which that check must catch, proved
       nothing there.
     - serious
     - The check takes the level from ``+ready_in_reset``, which make passes for releases
       1.2 and 2.3, and then judges ahb_hresp from the first fabric edge of the reset, as
       row H4 leaves it unknown before that edge at power-up.
     - ``make xprop``, seen to fail with ``+ready_in_reset`` on release 2.2's netlist
   * - H6
     - A release of fab_rst_n close to an edge is caught by the synchronizer one edge later,
       so the first address phase taken moves from the third to the fourth edge, and a
       master that starts at the third gets OKAY for a transfer that is not performed. The
       released port hid this by holding ahb_hreadyout low.
     - serious
     - The interface and the integration notes give the third edge for a release in step
       with fab_clk and the fourth for any other, and tell the master to keep the bus IDLE
       until then, and software to poll STATUS before a LIMIT or TABLE write.
     - Argued from the synchronizer. The bench releases in step and sees the third edge.
   * - H7
     - The documents said that a read cut short by the reset returns 0, where the read
       data register returns the value of the read's address phase, and stated the new
       level of ahb_hreadyout in the Ports table, in row F2 and in the constraints'
       comment without naming the releases that have it.
     - minor
     - The documents and the comment name the releases and give the read's value.
     - Reading of the changed sections
