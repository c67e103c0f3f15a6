module wrappers_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  always #1.25ns clk = ~clk;

  int errors = 0;

  task automatic check(input string what, input logic got, input logic want);
    if (got !== want) begin
      $display("FAIL %s at %0t: got %b want %b", what, $time, got, want);
      errors++;
    end
  endtask

  // synchronizers with either reset value
  logic rst_n;
  logic d;
  logic q_low;
  logic q_high;

  sync_bit #(.RESET_VALUE(1'b0)) u_sync_low (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q_low)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_sync_high (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(q_high)
  );

  // reset synchronizer
  logic rst_async_n;
  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_async_n(rst_async_n),
    .rst_n(rst_sync_n)
  );

  // clock gate and a counter behind it
  logic       enable;
  logic       test_enable;
  logic       gated_clk;
  logic [7:0] gated_count;
  int         gated_edges;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    gated_count <= gated_count + 1'b1;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic test_sync();
    @(negedge clk);
    rst_n = 1'b0;
    d = 1'b1;
    @(negedge clk);
    check("sync low reset value", q_low, 1'b0);
    check("sync high reset value", q_high, 1'b1);
    d = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("sync high first stage only", q_high, 1'b1);
    @(negedge clk);
    check("sync high after two edges", q_high, 1'b0);
    for (int n = 0; n < 50; n++) begin
      logic value;
      value = 1'($urandom_range(1));
      d = value;
      @(negedge clk);
      @(negedge clk);
      check("sync low after two edges", q_low, value);
      check("sync high after two edges", q_high, value);
    end
  endtask

  task automatic test_reset_sync();
    @(negedge clk);
    rst_async_n = 1'b1;
    repeat (3) @(negedge clk);
    check("reset released", rst_sync_n, 1'b1);
    #0.3ns;
    rst_async_n = 1'b0;
    #0.1ns;
    check("reset asserted without a clock edge", rst_sync_n, 1'b0);
    repeat (3) @(negedge clk);
    #0.3ns;
    rst_async_n = 1'b1;
    @(posedge clk);
    #0.1ns;
    check("reset held one edge after release", rst_sync_n, 1'b0);
    @(posedge clk);
    #0.1ns;
    check("reset released at the second edge", rst_sync_n, 1'b1);
  endtask

  task automatic test_clock_gate();
    int edges_before;
    @(negedge clk);
    enable = 1'b1;
    test_enable = 1'b0;
    repeat (2) @(negedge clk);
    edges_before = gated_edges;
    repeat (10) @(negedge clk);
    if (gated_edges - edges_before != 10) begin
      $display("FAIL clock gate enabled passed %0d of 10 edges", gated_edges - edges_before);
      errors++;
    end
    enable = 1'b0;
    edges_before = gated_edges;
    repeat (10) @(negedge clk);
    if (gated_edges != edges_before) begin
      $display("FAIL clock gate disabled passed %0d edges", gated_edges - edges_before);
      errors++;
    end

    // enable changes while the clock is high reach only the next edge
    @(posedge clk);
    #0.2ns;
    enable = 1'b1;
    check("gated clock stays low while the clock is high", gated_clk, 1'b0);
    @(negedge clk);
    #0.2ns;
    check("gated clock low in the low phase", gated_clk, 1'b0);
    @(posedge clk);
    #0.2ns;
    check("gated clock follows once enabled", gated_clk, 1'b1);
    enable = 1'b0;
    #0.2ns;
    check("gated clock keeps its high phase", gated_clk, 1'b1);

    @(negedge clk);
    test_enable = 1'b1;
    edges_before = gated_edges;
    repeat (10) @(negedge clk);
    if (gated_edges - edges_before != 10) begin
      $display("FAIL clock gate test enable passed %0d of 10 edges", gated_edges - edges_before);
      errors++;
    end
    test_enable = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    d = 1'b0;
    rst_async_n = 1'b0;
    enable = 1'b0;
    test_enable = 1'b0;
    gated_count = '0;
    test_sync();
    test_reset_sync();
    test_clock_gate();
    if (errors == 0) begin
      $display("wrappers_tb PASS");
    end else begin
      $fatal(1, "wrappers_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
