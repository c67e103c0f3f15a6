`timescale 1ns/100fs

module reset_xprop_tb;

  localparam realtime CORE_PERIOD = 0.943;
  localparam realtime FAB_PERIOD = 2.5;
  localparam realtime FAB_PHASE = 0.37;
  localparam realtime RESET_START = 2.0;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 50;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  logic sd_ready;
  logic dec_valid;
  logic dec_last;
  logic [63:0] dec_data;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [39:0] scan_out;

  ldpc_decoder dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .sd_valid(1'b0),
    .sd_ready(sd_ready),
    .sd_last(1'b0),
    .sd_data(96'd0),
    .dec_valid(dec_valid),
    .dec_ready(1'b1),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_in(40'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FAB_PHASE);
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  int failures;
  int core_edges = -1;
  int fab_edges = -1;

  // releases 1.2 and 2.3 keep ahb_hreadyout at 1 through a fabric reset, and their ahb_hresp, which
  // completes an ERROR in its second cycle, takes its reset level at the first fabric edge of the reset
  bit ready_in_reset = $test$plusargs("ready_in_reset");
  bit fab_reset_edge_seen = 1'b0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) fab_reset_edge_seen = 1'b1;
  end

  task automatic expect_level(string name, logic value, logic expected, int edge_count);
    if (value !== expected) begin
      if (failures < 20) begin
        $display("%0t: %s is %b at edge %0d after release, %b expected", $realtime, name, value, edge_count, expected);
      end
      failures++;
    end
  endtask

  task automatic expect_known(string name, logic value, int edge_count);
    if ($isunknown(value)) begin
      if (failures < 20) begin
        $display("%0t: %s is %b at edge %0d after release", $realtime, name, value, edge_count);
      end
      failures++;
    end
  endtask

  // both resets together at their minimum length, from an unknown state
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RESET_START);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    // the gated outputs fall with the reset input, before any edge
    #0.1;
    expect_level("sd_ready", sd_ready, 1'b0, -1);
    expect_level("dec_valid", dec_valid, 1'b0, -1);
    expect_level("ahb_hreadyout", ahb_hreadyout, ready_in_reset, -1);
    if (!ready_in_reset) expect_level("ahb_hresp", ahb_hresp, 1'b0, -1);

    #(RESET_CYCLES * CORE_PERIOD - 0.1);
    core_rst_n = 1'b1;
    #(RESET_CYCLES * (FAB_PERIOD - CORE_PERIOD));
    fab_rst_n = 1'b1;
  end

  // count rising edges from each release
  always @(posedge core_clk) begin
    if (core_edges >= 0) core_edges++;
  end
  always @(posedge core_rst_n) core_edges = 0;

  always @(posedge fab_clk) begin
    if (fab_edges >= 0) fab_edges++;
  end
  always @(posedge fab_rst_n) fab_edges = 0;

  // core outputs
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      expect_level("sd_ready", sd_ready, 1'b0, -1);
      expect_level("dec_valid", dec_valid, 1'b0, -1);
    end else if (core_edges >= 0) begin
      expect_known("dec_last", dec_last, core_edges);
      expect_level("sd_ready", sd_ready, core_edges >= 3, core_edges);
      expect_level("dec_valid", dec_valid, 1'b0, core_edges);
    end
  end

  // fabric outputs
  always @(negedge fab_clk) begin
    if (!fab_rst_n) begin
      expect_level("ahb_hreadyout", ahb_hreadyout, ready_in_reset, -1);
      if (!ready_in_reset || fab_reset_edge_seen) expect_level("ahb_hresp", ahb_hresp, 1'b0, -1);
    end else if (fab_edges >= 0) begin
      expect_level("ahb_hreadyout", ahb_hreadyout, ready_in_reset || fab_edges >= 3, fab_edges);
      expect_level("ahb_hresp", ahb_hresp, 1'b0, fab_edges);
    end
  end

  initial begin
    wait (fab_edges >= RUN_CYCLES && core_edges >= RUN_CYCLES);
    @(negedge fab_clk);
    if (failures != 0) begin
      $display("BENCH FAIL: %0d samples of the control outputs wrong or unknown", failures);
      $fatal(1);
    end
    $display("BENCH PASS: control outputs known through %0d core and %0d fabric cycles after reset", core_edges, fab_edges);
    $finish;
  end

  initial begin
    #(RESET_START + (RESET_CYCLES + RUN_CYCLES + 10) * FAB_PERIOD);
    $display("BENCH FAIL: time-out");
    $fatal(1);
  end

endmodule
