=====================================
Reset to output timing: reset_output
=====================================

sd_ready, dec_valid, ahb_hreadyout and ahb_hresp are register outputs ANDed with their
domain's synchronized reset, so they fall with the reset input through the
synchronizer's asynchronous clear. Release 1.0 to 2.1 left that path untimed (design
review, row F15). ``make reset-output-timing`` times it in one session a corner on the
hand-off netlist and sign-off's extraction, with the timer's preset and clear arcs
followed, and holds input delay plus path to the period less the output delay and the
setup uncertainty: 833 - 425 - 30 = 378 ps for the core outputs and 2,500 - 1,250 - 30 =
1,220 ps for the AHB outputs. A path must run from the reset pin through exactly one
clear arc, that of its domain's synchronizer, and a missing path fails.

Release 2.1's final layout (final DEF of run fast_signoff_1) was measured with the rule
read from a second makefile, and release 2.2's (run spare_signoff_1) with ``make
reset-output-timing BUILD_DIR=build/spare/layout``. The input delay is 0 ps on every path.

=============  ======  =======================  =======================
Output         Corner  Release 2.1, path (ps)   Release 2.2, path (ps)
=============  ======  =======================  =======================
sd_ready       SS      308.1                    263.3
dec_valid      SS      332.5                    270.1
ahb_hreadyout  SS      432.8                    399.9
ahb_hresp      SS      481.3                    534.1
sd_ready       FF      158.8                    144.8
dec_valid      FF      181.4                    145.8
ahb_hreadyout  FF      207.3                    193.3
ahb_hresp      FF      234.1                    265.4
=============  ======  =======================  =======================

Both layouts pass. Release 2.1's worst margin is dec_valid at SS, 45.5 ps. The first
release 2.2 layout, laid out without these paths in view, read 380.8 ps on dec_valid at
SS and failed by 2.8 ps (run spare_trial), so layout now times them. Release 2.2's worst
margin is 107.9 ps (dec_valid, SS).

The timer's own bound from the constraints (``set_max_delay 833 -ignore_clock_latency``
from core_rst_n) is required at 408 ps, without the setup uncertainty, and does not
follow the clear arc, so sign-off's slack check does not hold these paths. On release
2.1, the path of dec_valid at SS reads::

     4.15   88.78 v u_core_reset.rst_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
    91.73  180.51 ^ u_core_reset.rst_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
    ...
    33.02  331.03 v output4040/Y (BUFx3_ASAP7_75t_L)
     1.51  332.54 v dec_valid (out)

Failing runs. With the clear arcs left off, all four outputs failed with no path from
their reset. On a copy of release 2.1's layout whose slow SPEF carries 100 fF more on the
core synchronizer's output net (``tests/faults/loaded_reset_net.py``), the check failed
at SS with ``FAIL SS sd_ready: input delay plus path 991.0 ps is over the bound of 378.0
ps`` and the same on dec_valid, and passed at FF. The same fault stands in release 2.2's
sign-off configuration.

The slow and fast SPEF are the same extraction, so the corners differ by the libraries
alone.

Early side
==========

The constraints keep the hold false path from the reset pins, because the synchronizers
release each domain. Since commit 888e806 the same check also times the assertion's
early side in its session (design review, row P4): it lifts the hold false path, puts the
reset's launch at the mean clock arrival with the constraints' input delay (0 ps), as the
other ports are launched, and fails on any hold check that the reset reaches with a
negative slack. Only the removal checks at the synchronizer's own clear pins are left
out, since they time the release, which the two flops take in step. Both layouts were
run as ``scripts/reset_output_timing.tcl`` under the environment of ``make
reset-output-timing``, release 2.1 with ``BUILD_DIR=build/fast/layout`` (final DEF
f16d28f9...) and release 2.2 with ``BUILD_DIR=build/spare/layout`` (final DEF
f80556e4...). Each reset reaches 575 core or 913 fabric hold checks, every one through its
synchronizer.

==========  ======  ==================  ==================  =========================
Reset       Corner  Release 2.1 (ps)    Release 2.2 (ps)    Worst endpoint, 2.2
==========  ======  ==================  ==================  =========================
core_rst_n  FF      +45.2 / +97.0       +21.5 / +86.5       second synchronizer flop
                                                            / u_sequencer.iss[7]
core_rst_n  SS      +106.0 / +195.5     +49.4 / +170.6      same
fab_rst_n   FF      +26.1 / +68.4       +25.6 / +69.1       second synchronizer flop
                                                            / u_regs.response_ready
fab_rst_n   SS      +66.0 / +154.7      +66.0 / +153.6      same
==========  ======  ==================  ==================  =========================

Each cell gives the worst hold slack over every check reached and then the worst outside
the synchronizer, which is the logic that P4 is about. The second figure was read by a
probe of the same paths that skipped the synchronizer's endpoints, not by the check. The
worst check in every case is the second synchronizer flop's data input, reached from the
first flop's clear arc, where the flop is itself held in clear. The logic takes an
asserted reset one edge after its launch, with at least 68 ps to spare at FF in both
releases.

Failing run. On a scratch copy of release 2.2's views whose netlist wires the data input
of u_sequencer.bank_addr[0] to core_rst_n (``tests/faults/raw_reset_register.py``),
``make reset-output-timing`` failed with ``FAIL FF early, core_rst_n: hold slack -32.2 ps
at u_sequencer.bank_addr[0]$_DFF_P_/D``. The same fault, raw_reset_register, stands in
release 2.2's sign-off configuration.
