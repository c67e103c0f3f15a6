=======================================
Full sign-off after the power grid fix
=======================================

Run signoff_2 is the whole sign-off of the layout built by ``make gds`` from commit
3198b79's sources (the power grid of run route_4 and the corrected scan stitch), with
``--record``. It ran for 19 minutes and ended::

  SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three failures of run signoff_1 that the layout caused are gone::

  PASS  structure    7 of 7 items passed, 51 s
          note: unread inputs that are listed: 23
  PASS  crossings    6 of 6 items passed, 131 s
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 70 pin shapes on M9; VSS over its 71 pin shapes on M9

The project's own checks of the same layout (``make congestion scan-flush xprop
layout-targets``) passed::

  congestion: 3942 of 547797 tiles on M2 to M7 above 90% of capacity (0.72%), 0 over capacity
  BENCH PASS: 40 chains, longest 522 flops, 64 pattern bits each
  BENCH PASS: control outputs known through 140 core and 50 fabric cycles after reset
  SLVT cells: 0 of 81485 (0.00%), limit 32%
  M7 tracks reserved: 1136 (33.05%), of which 0 carry shapes

===========================  ===============  ===============
Figure                       signoff_1        signoff_2
===========================  ===============  ===============
setup slack, func SS         +27.6 ps         +42.0 ps
setup slack, func FF         +255.8 ps        +277.0 ps
hold slack, func FF          +6.0 ps          +6.4 ps
hold slack, shift FF         +5.4 ps          +6.3 ps
clock skew                   19.2 ps          18.9 ps
mean insertion delay         213 ps           225 ps
clock pin slew, TT           not read         27.0 ps
IR drop VDD / VSS            5.27% / 5.15%    1.22% / 0.74%
power (estimate)             104.8 mW         105.3 mW
placed cells                                  81,485
cell area                    13,191 um2       13,166 um2
utilization                  53.2%            53.2%
router violations            0                0
===========================  ===============  ===============

Not judged or left out: the DRC deck ran on 71 of the die's 352 windows, and 59,192
markers in 18 rules that stock blocks also break were not judged. The SRAM paths rest on
typical-only views, and the macro power on the kit's Liberty internal power plus the
specification's estimates, so timing through the macros, power and IR drop are
estimates. Three mutants survived (the bars allow four of thirty): a merge entry bit in
``check_crossbar``, a tie bit in ``argmin16`` and the top bit of the output formatter's
reservation count.
