===============================
Spare-cell trials: spare_trial
===============================

Release 2.2 was laid out twice from release 2.1's synthesis with release 2.1's stages,
the spare step after global placement and the settings of ``flow/spare_settings.tcl``::

  make build/spare/layout/final.gds BUILD_DIR=build/spare/layout
  make views reset-output-timing spare-check congestion BUILD_DIR=build/spare/layout
  signoff run signoff/ldpc_decoder_spare.toml -D layout=build/spare/layout

Each layout went from the floorplan to GDS in under two minutes on 8 threads. The
views and their checks took about five minutes, and a whole sign-off run about 30.

=====  ==============================  ============  ============  ===========  ===========  ========  ============
trial  change                          global route  routed flow   sign-off SS  sign-off FF  network   dec_valid SS
=====  ==============================  ============  ============  ===========  ===========  ========  ============
1      spare step, release 2.1's       +9.2 / +6.5   +6.8 / +3.4   +6.0         +2.5         0.77%     380.8 ps
       settings otherwise
2      reset paths timed in layout     +9.1 / +6.3   +14.1 / +5.4  +13.7        +4.4         0.75%     270.1 ps
=====  ==============================  ============  ============  ===========  ===========  ========  ============

Global-route and routed figures are the flow's own setup and hold slack in ps, sign-off's
the worst setup at SS and hold at FF in mode func. The network column is the share of
the network region's tiles above 90% after global routing, with no overflow in either
trial. The last column is the reset-to-output path of dec_valid (bound 378 ps).

Trial 1 added 51 islands (714 cells, 90.0 um2) and passed every sign-off check but the
record, which the run leaves to ``--record``, and the spare check. Its setup at SS fell
from release 2.1's +21.9 ps to +6.0 ps, and the reset-to-output check failed::

  SS dec_valid: from core_rst_n through u_core_reset.rst_n$_DFF_PN0_/RESETN to QN, input delay 0.0 ps,
    path 380.8 ps, bound 378.0 ps (833 - 425 - 30), margin -2.8 ps
  FAIL SS dec_valid: input delay plus path 380.8 ps is over the bound of 378.0 ps

The path reached the synchronizer through four buffers that repair had put on
core_rst_n for slew (146 ps), and left it through the synchronized reset's inverter
tree to the east edge. The flow had never seen it: the constraints bound the reset
inputs by the period alone, 408 ps after the output delay, and the timer follows no clear
arc unless told. Release 2.1 passed the same check with 45.5 ps to spare only by its
placement (run reset_output).

Trial 2 keeps the constraints as released and, in layout alone, follows the clear arcs
and bounds the four paths 15 ps under the project's bounds (``read_constraints`` of
``flow/spare_settings.tcl``). Repair then drove the core reset paths: dec_valid reads
270.1 ps and sd_ready 263.3 ps at SS. The change also moved the placement, and setup at
SS came back to +13.7 ps. The spare step added 50 islands, one fewer in reach than
trial 1 on the new placement. Trial 2 is the layout that went to sign-off (run
spare_signoff_1).
