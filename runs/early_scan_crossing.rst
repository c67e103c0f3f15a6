====================================
Fabric scan ports in mode func
====================================

The first early sign-off run on the placed and stitched DEF failed one item::

  FAIL  constrained  18 of 19 items passed
        fail crossings/func: core_clk to fab_clk: no bound on the paths to
        u_regs.table_flat[641]$_DFFE_PP_/SI, u_regs.table_flat[69]$_DFFE_PP_/SI

These two flops head the fabric chains 38 and 39. In mode func every scan input
had its input delay on core_clk, so the path from scan_in[38] and scan_in[39]
to a fabric flop was a crossing, and the false path on the scan inputs removed
its bound. The scan ports of chains 38 and 39 now take fab_clk, as they do in
mode shift. The second run passed::

  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  SIGNOFF PARTIAL ldpc_decoder (not signed off): 5 passed

Left out by the early run: slack, parasitics, clocks and everything after
routing.
