======================
ldpc_decoder interface
======================

Overview
========

ldpc_decoder takes channel data on a 96-bit valid/ready stream, decodes each codeword and
returns the payload decisions and a status word on a 64-bit valid/ready stream. Both
streams are on core_clk. The code table, the iteration limit, the enable, the counters
and their samples are reached through an AHB-Lite slave on fab_clk, which is asynchronous
to core_clk.
Codewords leave in the order in which they were completed at the input. The decoding
itself is specified in the ldpc_decoder specification.

Ports
=====

The module is ``ldpc_decoder``. It is built with one column unit (``COLUMN_UNITS`` in
``ldpc_pkg``), so an iteration takes 2,304 core cycles. Every port is active high unless its name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - Core clock, 943 ps
   * - core_rst_n
     - in
     - 1
     -
     - Core reset, active low, asserted in step with core_clk, synchronized inside
   * - fab_clk
     - in
     - 1
     -
     - Fabric clock, 2.5 ns, asynchronous to core_clk
   * - fab_rst_n
     - in
     - 1
     -
     - Fabric reset, active low, asserted in step with fab_clk, synchronized inside
   * - sd_valid
     - in
     - 1
     - core
     - Input beat valid
   * - sd_ready
     - out
     - 1
     - core
     - Input beat accepted when high with sd_valid. 0 while the core domain is in reset.
   * - sd_last
     - in
     - 1
     - core
     - Last beat of a codeword
   * - sd_data
     - in
     - 96
     - core
     - Eight symbols of four bit LLRs
   * - dec_valid
     - out
     - 1
     - core
     - Output beat valid. 0 while the core domain is in reset.
   * - dec_ready
     - in
     - 1
     - core
     - Output beat accepted when high with dec_valid
   * - dec_last
     - out
     - 1
     - core
     - Status beat, the last of a codeword
   * - dec_data
     - out
     - 64
     - core
     - Sixteen decided symbols, or the status word
   * - ahb_hsel
     - in
     - 1
     - fab
     - Slave select
   * - ahb_haddr
     - in
     - 12
     - fab
     - Byte address
   * - ahb_htrans
     - in
     - 2
     - fab
     - Transfer type
   * - ahb_hwrite
     - in
     - 1
     - fab
     - Write when high
   * - ahb_hsize
     - in
     - 3
     - fab
     - Transfer size
   * - ahb_hwdata
     - in
     - 32
     - fab
     - Write data
   * - ahb_hready
     - in
     - 1
     - fab
     - Bus ready
   * - ahb_hreadyout
     - out
     - 1
     - fab
     - Slave ready. 1 while the fabric domain is in reset (0 in releases 1.0, 1.1, 2.0,
       2.1 and 2.2).
   * - ahb_hresp
     - out
     - 1
     - fab
     - 1 for an ERROR response. 0 while the fabric domain is in reset.
   * - ahb_hrdata
     - out
     - 32
     - fab
     - Read data
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 40
     -
     - Scan chain inputs. Chains 0 to 37 are in the core domain and 38 and 39 in the
       fabric domain.
   * - scan_out
     - out
     - 40
     -
     - Scan chain outputs

In functional use scan_en must be 0. scan_in is ignored then.

Input stream
============

A codeword is 288 beats. Beat b carries symbols 8b to 8b + 7 in natural order, so the
beats of block column j are 8j to 8j + 7.

======================  ========================================================
Bits                    Content
======================  ========================================================
sd_data[12k+11:12k]     symbol 8b + k of the codeword, k = 0 to 7
[3i+2:3i] of a symbol   LLR of bit i (i = 0 to 3), 3-bit two's complement, a
                        positive value favouring 0
sd_last                 1 on beat 287 of a codeword, 0 on every other beat
======================  ========================================================

A beat transfers in a cycle in which sd_valid and sd_ready are both 1. The loader
accepts beats whenever a channel macro is free or being filled, whatever the enable, so
sd_ready is 0 only during a core reset and while the macro next in fill order still holds
a codeword, loaded or in decode.

Framing
-------

The loader counts the transferred beats of a codeword from 0, starting from the end of a
core reset.

1. A beat with sd_last at count 287 completes the codeword, which can then be decoded.
   The count restarts at 0 with the next beat.
2. A beat with sd_last at a count below 287 ends a short codeword, which is discarded.
   The count restarts at 0 with the next beat.
3. A beat at count 287 without sd_last ends a long codeword, which is discarded together
   with every following beat up to and including the next beat with sd_last. The count
   restarts at 0 with the beat after that.

A discarded codeword produces no output and is not counted. After a core reset in the
middle of a codeword, the rest of that codeword ends with sd_last at a count below 287,
so rule 2 drops it and the next codeword is framed correctly.

Output stream
=============

Each codeword produces 129 beats, 128 data beats followed by one status beat. Only the
payload (symbols 0 to 2047) is sent.

======================  ========================================================
Beat                    Content
======================  ========================================================
data beat b (0 to 127)  dec_data[4k+3:4k] = decided symbol 16b + k, k = 0 to 15,
                        dec_last = 0
status beat             dec_data = status word, dec_last = 1
======================  ========================================================

The status word:

=========  ==========================================================================
Bits       Field
=========  ==========================================================================
[4:0]      iterations run, 1 to 31
[8]        converged: 1 when every check was satisfied after the last iteration
[24:16]    number of checks with a nonzero syndrome after the last iteration, 0 to 256
others     0
=========  ==========================================================================

Converged is 1 exactly when bits [24:16] are 0. An unconverged codeword has run LIMIT
iterations. A beat transfers in a cycle in which dec_valid and dec_ready are both 1.
dec_valid, dec_last and dec_data hold while dec_valid is 1 and dec_ready is 0, and
dec_valid falls without a transfer only in a core reset. The stream carries no start
marker, so a receiver must be reset with the core or otherwise drop a codeword that a
core reset has cut short.

Registers
=========

Transfers
---------

A transfer is taken in its address phase when ahb_hsel, ahb_hready and ahb_htrans[1] are
all 1. IDLE and BUSY transfers are not taken and get a zero-wait OKAY. Only word
transfers (ahb_hsize = 2) at word-aligned addresses are supported.

ahb_htrans[0] is ignored, so sequential and nonsequential transfers are alike. The
response depends on the transfer. The table gives ahb_hreadyout and ahb_hresp in each
cycle of the data phase.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Transfer
     - Data phase
     - Response
   * - Read of a mapped register, write of CTRL or SAMPLE
     - (1, 0)
     - OKAY, zero wait
   * - Wrong size or alignment, unmapped address, write of STATUS, DONE_COUNT,
       FAIL_COUNT, DONE_SAMPLE or FAIL_SAMPLE
     - (0, 1) (1, 1)
     - ERROR at once
   * - Write of LIMIT or TABLE, accepted
     - (0, 0) (1, 0)
     - one wait state, then OKAY
   * - Write of LIMIT or TABLE, refused
     - (0, 0) (0, 1) (1, 1)
     - one wait state, then ERROR

In every other cycle, a fabric reset included (section Resets), ahb_hreadyout is 1 and
ahb_hresp 0.

A read returns the register as it stands in the transfer's address phase, except that a
read in the data phase of a CTRL write sees the new ENABLE, in CTRL and in
STATUS.WRITABLE. A CTRL or SAMPLE write takes effect at the end of its data phase, so a
read in the data phase of a SAMPLE write returns the counters and samples as they were
before the sample. A write of LIMIT or TABLE is judged at the end of its wait state,
against WRITABLE and the write data that the master holds there, and it is performed at
that edge if it is accepted. The wait state is there because the refusal depends on the
write data, which arrives late in the data phase. A LIMIT or TABLE write with a wrong size
or alignment takes the ERROR at once, without the wait state. A transfer that gets ERROR
changes nothing.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0
     - [0] ENABLE
   * - 0x004
     - STATUS
     - RO
     - 0x3
     - [0] BUSY, [1] ACK, [2] WRITABLE
   * - 0x008
     - LIMIT
     - RW, protected
     - kept
     - [4:0] iteration limit, 1 to 31
   * - 0x010
     - DONE_COUNT
     - RO
     - 0x0
     - [31:0] codewords whose status beat has been sent
   * - 0x014
     - FAIL_COUNT
     - RO
     - 0x0
     - [31:0] of those, codewords with converged = 0
   * - 0x018
     - SAMPLE
     - WO
     -
     - a write of any value samples and clears both counters; reads 0
   * - 0x01C
     - DONE_SAMPLE
     - RO
     - 0x0
     - [31:0] DONE_COUNT as it stood at the last sample
   * - 0x020
     - FAIL_SAMPLE
     - RO
     - 0x0
     - [31:0] FAIL_COUNT as it stood at the last sample
   * - 0x100 + 4k, k = 0 to 71
     - TABLE[k]
     - RW, protected
     - kept
     - [5:0] shift s_k, [11:8] coefficient h_k of circulant k

Reserved bits read 0, and write data in them is ignored. LIMIT and TABLE are not reset.
They keep their values over a fabric or core reset and are undefined at power-up, so
software must write LIMIT and every TABLE entry before the first enable. The counters
wrap from 0xFFFFFFFF to 0. A fabric reset clears the counters and the samples, and a core
reset leaves them.

SAMPLE, DONE_SAMPLE and FAIL_SAMPLE are new in release 1.1. In release 1.0 their
addresses are unmapped and get ERROR.

Samples
-------

A word write of SAMPLE, of any data, copies DONE_COUNT into DONE_SAMPLE and FAIL_COUNT
into FAIL_SAMPLE and clears both counters, all at the fabric clock edge that ends the
write's data phase. An event counted at that edge belongs to the new interval: the sample
does not hold it, and the counter reads 1 afterwards. Every counted event is therefore in
exactly one interval, and the sum of all samples taken and the current count equals,
modulo 2^32, the count that release 1.0 would show since the last fabric reset.

STATUS reports the fabric's view of the core.

==========  =========================================================================
Field       Meaning
==========  =========================================================================
BUSY        synchronized IN_USE: the core has a codeword in decode or output pending
ACK         synchronized enable acknowledge of the core
WRITABLE    ENABLE, the request to the core, ACK and BUSY are all 0, so LIMIT and
            TABLE writes are accepted
==========  =========================================================================

After a fabric reset, STATUS reads 0x3 until the synchronizers show the core's state, two
fabric cycles after the domain leaves reset. Once STATUS shows WRITABLE = 1, it stays 1
until ENABLE is written 1 or the fabric domain is reset.

Circulant k = 2j + i is port i of block column j, and its entry is used as the
ldpc_decoder specification, section Code structure, describes.

ERROR responses
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Gets ERROR when
   * - any
     - ahb_hsize is not 2, or ahb_haddr[1:0] is not 0 (at once)
   * - any
     - the address is unmapped, 0x00C, 0x024 to 0x0FC or 0x220 to 0xFFC (at once)
   * - write
     - the address is STATUS, DONE_COUNT, FAIL_COUNT, DONE_SAMPLE or FAIL_SAMPLE (at
       once)
   * - write of LIMIT or TABLE
     - WRITABLE is 0 at the end of the wait state
   * - write of TABLE
     - the coefficient field [11:8] is 0
   * - write of LIMIT
     - the value [4:0] is 0

Programming
-----------

After a fabric reset, software polls STATUS until WRITABLE is 1, writes LIMIT and the 72
TABLE entries, and writes CTRL.ENABLE = 1. Codewords then start as they complete at the
input. To change the table or the limit, software writes CTRL.ENABLE = 0, polls STATUS
until WRITABLE is 1, writes the new values and sets ENABLE again. Codewords in decode when
ENABLE is cleared finish with the old values, and those loaded meanwhile start with the
new ones.

To count over an interval, software writes SAMPLE at the interval's end and then reads
DONE_SAMPLE and FAIL_SAMPLE. The counters need not be read, and CTRL.ENABLE is not
touched. A read whose address phase falls in the SAMPLE write's data phase still returns
the previous sample, so at least one other transfer (a read of STATUS, say) or an idle
cycle must come between the SAMPLE write and the first read of a sample register.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - LIMIT or TABLE write against a codeword start
     - The write gets ERROR unless WRITABLE is 1. WRITABLE needs the request, ACK and
       BUSY at 0, and the core can start a codeword only with ACK at 1, which it raises
       only after seeing the request. A write accepted while WRITABLE is 1 is complete
       before any codeword can start, so the race cannot occur.
   * - LIMIT or TABLE write in the cycle in which the core lowers ACK
     - ERROR. WRITABLE follows the synchronized ACK and BUSY, which show idle two or
       three fabric cycles later. Writes after that are accepted.
   * - LIMIT or TABLE write right after a CTRL write that sets ENABLE
     - ERROR, because ENABLE is 1 by the protected write's wait state.
   * - ENABLE cleared in the middle of a codeword
     - The codeword in decode finishes with the table and limit it started with, and its
       output completes. A codeword that is loaded but has not started stays loaded and
       starts after the next enable. A codeword can still start until the core sees the
       request fall, and it also runs to the end.
   * - ENABLE set and cleared before ACK rises
     - The request, once raised, stays high until the synchronized ACK is 1, so the
       handshake completes. A loaded codeword may start in that time and runs to the
       end. If the synchronized ACK is still 1 from an earlier enable, the request does
       not rise, and the pulse has no effect.
   * - ENABLE cleared and set again before ACK falls
     - The request falls and rises again only once the synchronized ACK is 0. The core
       lowers ACK only when IN_USE is 0, so it first finishes and sends every codeword
       that it has started, and loaded codewords wait. Decoding then resumes with the
       table and limit as they stand. WRITABLE stays 0 throughout, because ENABLE is
       1.
   * - Output back-pressure while the next codeword loads
     - The input keeps loading into a free macro. Decoding holds back only at the start
       of the slots that send output, and no data are lost. When both macros hold
       codewords, sd_ready stays 0 until the one in decode is freed.
   * - Read of TABLE, LIMIT, CTRL or STATUS while a codeword is in decode
     - Allowed. The read returns the stored value and does not affect decoding.
   * - Read of a counter in the cycle of its increment
     - The read returns the value before the increment, which the next read shows.
   * - Done and fail events of one codeword
     - Separate handshakes, and both are counted.
   * - Event counted at the edge that ends a SAMPLE write's data phase
     - The event is in the new interval. The sample holds the count before it, and the
       counter reads 1.
   * - Event counted one fabric cycle before that edge
     - The event is in the sample, and the counter reads 0 after the sample.
   * - Done and fail events of one codeword around a sample
     - They cross separately, so one can be in the sample and the other in the new
       interval. Each is counted once, and over intervals the totals agree.
   * - Read of a counter or a sample register in the data phase of a SAMPLE write
     - The read returns the value before the sample.
   * - Two SAMPLE writes back to back
     - Each takes effect at the end of its own data phase. The second sample holds the
       events counted at the edge of the first, which is 0 or 1 for each counter.
   * - SAMPLE and CTRL writes back to back
     - Independent, each taking effect at the end of its own data phase.
   * - Fabric reset during a SAMPLE write's data phase
     - The sample is not performed, as for any other transfer whose data phase falls in
       the reset, and the reset clears the counters and samples.
   * - SAMPLE write in the first address phase after a fabric reset
     - Performed like any other sample. The reset cleared the counters, so the samples
       hold only the events counted after the reset ends.
   * - Core reset and a sample
     - Independent. A core reset does not touch the counters or samples. An event that a
       core reset cuts short may or may not be counted, as in release 1.0.
   * - Sample with a counter at 0xFFFFFFFF
     - The sample holds 0xFFFFFFFF, and the counter reads 0, or 1 with an event at that
       edge.
   * - Events of consecutive codewords
     - All are counted. Status beats leave at least 129 core cycles apart and a
       handshake takes about 23, and the core holds one pending event of each kind.
   * - Input and AHB traffic at once
     - Independent, and the order is free.

Resets
======

A reset input must be held low for at least 4 cycles of its own clock, with both clocks
running. It must be asserted in step with its own clock, falling after a rising edge by
the input delay that the constraints give the reset pins. After the reset input rises,
the domain leaves reset at the second rising edge of its clock. The resets may be applied
alone or together, in any order.

sd_ready and dec_valid are 0 from the moment core_rst_n falls, without waiting for a clock
edge, so they are 0 at the first rising edge at which the core domain is in reset.
sd_ready rises at the third edge after core_rst_n rises, and the first beat can transfer
at the fourth.

ahb_hreadyout is 1 from the moment fab_rst_n falls, so the port answers with a zero-wait
OKAY in every cycle of a fabric reset, as AMBA AHB-Lite (section Reset) asks of a slave,
and a bus that still selects the block is not held. A transfer whose data phase the reset
cuts short ends at once. A read returns the register as it stood in its address phase. A
write is not performed, except a LIMIT or TABLE write whose wait state ended before the
reset fell. An ERROR response in its second cycle completes, and one in its first cycle
becomes a zero-wait OKAY. ahb_hresp is otherwise 0 through the reset, at power-up from
the reset's first fabric edge on, since its registers are unknown before it.

The block takes every address phase from the third rising edge of fab_clk after fab_rst_n
rises if the release is in step with fab_clk, as the assertion is, and from the fourth if
it rises at another point of the cycle, because the synchronizer then catches it at the
first or the second edge. A master keeps the bus IDLE, or the block deselected, until
that edge. An address phase before it, in the reset or after it, may be ignored, and then
its data phase ends with OKAY and read data 0 and nothing is performed.

In releases 1.0, 1.1, 2.0, 2.1 and 2.2, ahb_hreadyout is instead 0 from the moment
fab_rst_n falls until the block takes transfers again, so no address phase is lost, and a
fabric reset that cuts an ERROR short ends it with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Effect at the ports
   * - core_rst_n alone
     - sd_ready is 0 until the third edge after the reset, and dec_valid stays 0 until
       a codeword decoded after the reset has output. Beats in transfer are not accepted, the framing count restarts at 0, loaded and decoding
       codewords are lost, and a codeword partly sent stops without its status beat.
       STATUS shows ACK and BUSY at 0 within the synchronizer delay, and no count is
       added. CTRL, LIMIT and TABLE are unchanged, so with ENABLE at 1 the core
       acknowledges again and decodes the next complete codeword.
   * - fab_rst_n alone
     - ahb_hreadyout is 1 until the block takes transfers again, and ahb_hresp 0 but in
       the second cycle of an ERROR that the reset meets. A transfer whose data phase
       falls in the reset is not performed, except a LIMIT or TABLE write whose wait state
       ended before the reset, which was performed. CTRL, the request, both counters and
       both samples clear, and STATUS reads 0x3 as described above. LIMIT and TABLE are
       kept. The codeword in decode finishes and its output completes. A loaded codeword
       stays loaded, except that a codeword that reaches its start within the few core
       cycles before the core sees the request fall (about one fabric cycle and three core
       cycles after fab_rst_n falls) may still start, and then runs to the end. The core
       then reports idle.
   * - Both
     - As both rows above. No codeword survives.

A codeword whose status beat is sent while fab_rst_n is low, or in the first three fabric
cycles after it rises, may or may not be counted, and so may a codeword whose status beat
transfers at one of the last four rising edges of core_clk before core_rst_n falls. Every
other codeword whose status beat is sent is counted, and a read whose address phase comes 6
core cycles and 8 fabric cycles or more after its status beat shows it, in the counters or,
after a SAMPLE write between them, in the samples. No reset ever adds a count.

The first transfer after a reset is handled normally. After a fabric reset, a STATUS read
in the first address phase that the block takes returns 0x3. A LIMIT or TABLE write there
gets ERROR, because its wait state ends while the synchronizers still hold their reset
values and WRITABLE is 0, so software polls STATUS until WRITABLE is 1, as at power-up.
A later one is judged when the synchronizers show the core, and it is accepted if the core
is idle. In releases 1.0, 1.1, 2.0, 2.1 and 2.2, whose first address phase comes one edge
later, a LIMIT or TABLE write there is judged in that way. After a core reset, the first
beat accepted is beat 0 of a codeword.

If a reset is asserted out of step with its clock, at any other point of the cycle, the
outside can't count on the outcome at the first rising edge after it falls. A beat offered
on the input stream at that edge may be taken or dropped, a beat on the output stream may
be seen by the receiver or not, an AHB address or data phase that ends at that edge may or
may not take effect, and a LIMIT or TABLE write whose wait state ends at that edge can
leave any value in the register, so software writes LIMIT and TABLE again after such a
reset. Transfers at earlier edges are not affected. The release of a reset needs no such
alignment, but a release of fab_rst_n out of step moves the first address phase that the
block takes by up to one edge (see above).
