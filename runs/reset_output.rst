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

Not checked: the early side. The hold false path from the reset pins stays, and no tool
checks that a reset cannot reach the logic at the edge that launched it (design review,
row P4). The slow and fast SPEF are the same extraction, so the corners differ by the
libraries alone.
