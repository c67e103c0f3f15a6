==============================================
Macro pin access and the floorplan check
==============================================

The trial route (make trial-route) runs pin access and a global route on the
placed design. With every macro at R0 or MY, pin access found a point for
every connected macro pin, and global routing ended without overflow::

  #stdCellPinNoAp        = 0
  macro pins: 2198 connected, 0 without an access point
  [INFO GRT-9011] Tightest area (68.4, 5.7) (70.7, 8.0) um: 86% of what detailed routing can fill; 0.0% of the die is above 100%.

To see both checks fail, a copy of the placed database was changed. With one
channel macro turned to R90, its pin edge runs horizontally and pin access
failed on all of its signal pins, which is the fault of the design review's R6::

  [ERROR DRT-0073] No access point for u_channel.g_macro\[1\].u_sram.u_macro/rd_out[0] (fakeram_256x128). 259 pins have none

With one bank macro turned to R90, the floorplan check failed::

  FAIL macro g_bank\[1\].u_bank.g_copy\[0\].u_sram.u_macro is R90, only R0 and MY leave its M4 pins reachable
  FAIL macro g_bank\[1\].u_bank.g_copy\[0\].u_sram.u_macro has a row ROW_228_4 inside its halo of 2.0 um
  2 failures

==========================  ===================  ===============
Database                    Pins without access  Floorplan check
==========================  ===================  ===============
as placed                   0                    PASS
channel macro at R90        259                  not run
bank macro at R90           not run              2 failures
==========================  ===================  ===============

A detailed route of the macro pins has not been run yet.
