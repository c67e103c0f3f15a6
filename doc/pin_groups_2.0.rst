.. generated from the final layout by make pin-table (scripts/pin_table.py)

=====  ================  =========  =====  ======================
Side   Pins              Direction  Layer  Position (um)
=====  ================  =========  =====  ======================
west   sd_data[95:0]     input      M6     y = 39.696 to 120.272
west   sd_last           input      M6     y = 37.968
west   sd_ready          output     M6     y = 38.864
west   sd_valid          input      M6     y = 37.136
north  ahb_haddr[11:0]   input      M5     x = 142.668 to 146.796
north  ahb_hrdata[31:0]  output     M5     x = 142.860 to 146.028
north  ahb_hready        input      M5     x = 142.572
north  ahb_hreadyout     output     M5     x = 142.476
north  ahb_hresp         output     M5     x = 142.380
north  ahb_hsel          input      M5     x = 142.284
north  ahb_hsize[2:0]    input      M5     x = 141.996 to 142.188
north  ahb_htrans[1:0]   input      M5     x = 137.004 to 141.900
north  ahb_hwdata[31:0]  input      M5     x = 73.452 to 141.804
north  ahb_hwrite        input      M5     x = 140.844
north  fab_clk           input      M5     x = 140.652
north  fab_rst_n         input      M5     x = 140.748
east   dec_data[63:0]    output     M4     y = 101.484 to 110.508
east   dec_last          output     M4     y = 105.708
east   dec_ready         input      M4     y = 105.516
east   dec_valid         output     M4     y = 105.420
south  core_clk          input      M5     x = 112.572
south  core_rst_n        input      M5     x = 110.172
south  scan_en           input      M5     x = 107.772
south  scan_in[39:0]     input      M5     x = 12.204 to 205.740
south  scan_out[39:0]    output     M5     x = 14.604 to 208.092
=====  ================  =========  =====  ======================
