==================================
First placement of the full RTL
==================================

The first synthesis of the full RTL gave 73,252 cells, 20,576 of them
registers. The floorplan sized the core for 46% utilization from their area
and the macros' (10,806 and 4,682 um2 by LEF), which gave a core of
217.35 x 155.25 um, narrower than the plan's 245 x 175 um because the cells
came out smaller than its estimate. The bank band then fills the core from the
channel pair to 15 um short of the east edge::

  floorplan: cells 10805.8 um2, macros 4681.6 um2, core 217.134 x 154.980 um, utilization 46.0%
  macros: 2 channel, 4 bank pairs, 0.0 um west and 15.0 um east of the band

All 20,600 plain flops became scan flops. The four flops of the reset
synchronizers keep their asynchronous reset and stay off the chains. The 38
core chains hold 516 to 520 flops and the two fabric chains 422 and 423, and
29 flops that take data from the other domain are kept from the chain ends.

At placement, with ideal clocks, SS Liberty, 5% derates (10% on the macros) and
30 ps of setup uncertainty, both clocks meet:

=============================  =========  ===========
Figure                         Placed     Repaired
=============================  =========  ===========
cells                          77,030     77,001
cell area (um2, no taps)       12,670     12,669
utilization (cells, macros)    51.4%      51.4%
core_clk WNS / TNS (ps)        +29.3 / 0  +41.6 / 0
fab_clk WNS (ps)               +450.1     +429.6
=============================  =========  ===========

The worst path of each unit after repair:

================  ======  ======  =====================================================
Unit              Slack   Levels  Start and end
================  ======  ======  =====================================================
column_unit       41.6    14      u4_deviation0[30] to result[0][76]
check_bank        63.8    19      wb_addr[2] to wb_data[32] (merge with forwarding)
check_crossbar    181.4   10      g_bank[0] sel[2] to unit_old0[82]
decision_store    136.4   13      sequencer iss_col[9] to ahead1[6]
sequencer         260.9   10      table_flat[500] to bank_addr[16] (bounded crossing)
================  ======  ======  =====================================================

The macro paths rest on typical-only SRAM views and are estimates. Not checked
here: clock tree, hold, and any parasitics beyond the placement estimate.
