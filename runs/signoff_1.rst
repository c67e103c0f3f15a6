=================================
First full sign-off of the layout
=================================

The first whole sign-off run (run signoff_1) read the routed layout of commit 944299d's
RTL and testbench, built by ``make gds``, and ran every check in both modes at the slow
and fast corners in 18 minutes. Twenty-five checks passed, among them bench, gatesim,
coverage, mutants, equiv, rtl, slack, clocks, electrical, routing, drc and lvs. Four
failed::

  FAIL  structure    fail unread_input: 23 unread inputs not listed under [[allow]] what = "unread_input":
                     ahb_htrans[0], ahb_hwdata[12], ahb_hwdata[13], ahb_hwdata[14], ahb_hwdata[15] and 18 more
  FAIL  crossings    fail synchroniser/u_regs.fab_req: u_output.request[0] to u_regs.u_done_sync.meta: stage 1 of 2
                     (u_regs.u_done_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds
                     scan_out[39], u_regs.u_done_sync.q
  FAIL  ir           fail drop/VDD: 5.2666 % (at most 3), 36.9 mV at g_bank[0].u_bank.g_copy[0].u_sram.u_macro
                     fail drop/VSS: 5.145 % (at most 3), 36 mV at g_bank[2].u_bank.g_copy[1].u_sram.u_macro
  ERROR record       runs/signoff.csv has no row for ldpc_decoder

The unread inputs are the AHB bits that no register uses (htrans[0] and write data bits
6, 7 and 12 to 31). They are now listed with that reason.

Chain 39 ended on the first stage of the done-count synchronizer. The stitch script moved
a first stage at a chain's end one place up and then tested the place it had left,
so with two first stages at the end of chain 39 it walked the second one back to the
end. It now moves the nearest flop that is not a first stage to the end, and stops with
an error if a chain would still end on one.

The drop peaks at the bank register files in the middle band, with power at 104.8 mW
from the workload run's activity. Of that, 70.7 mW is counted at the macros: the kit's
register-file and SRAM Liberty views carry internal power (5.84 mW for each bank macro
and about 3 mW for each channel macro at this activity), and sign-off adds the
specification's 1.5 mW and 3 mW on top.
The record file is written once the other checks pass.

=========================  =================
Figure                     signoff_1
=========================  =================
setup slack                +27.6 ps
hold slack                 +5.4 ps
iteration_unit_cycles      2,304 (goal 2,304)
cells (synthesis)          73,697
cell area                  13,191 um2
die                        219.9 x 157.7 um
power (estimate)           104.8 mW
IR drop VDD / VSS          5.27% / 5.15%
router violations          0
=========================  =================

The DRC deck ran on 71 of the die's 352 windows. 37,427 markers in 16 rules that
stock blocks also break were not judged.
