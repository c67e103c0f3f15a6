module done_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IN_BEATS = 288;
  localparam int ENTRIES = 72;
  localparam int RESET_FAB_CYCLES = 6;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] LIMIT = 12'h008;
  localparam logic [11:0] DONE_COUNT = 12'h010;
  localparam logic [11:0] FAIL_COUNT = 12'h014;
  localparam logic [11:0] TABLE_BASE = 12'h100;

  // clocks

  real core_period = 0.943;
  real fab_period = 2.5;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      core_period = text.atoreal();
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int phase_ps = 717;
    void'($value$plusargs("phase_ps=%d", phase_ps));
    #(phase_ps / 1000.0 + 0.0002);
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // design

  logic sd_valid = 1'b0;
  logic sd_ready;
  logic sd_last = 1'b0;
  logic [95:0] sd_data = '0;
  logic dec_valid;
  logic dec_ready;
  logic dec_last;
  logic [63:0] dec_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [39:0] scan_out;

  // the status beat waits until the test lets it go
  logic status_go = 1'b0;

  assign dec_ready = !(dec_valid && dec_last) || status_go;

  ldpc_decoder dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .sd_valid(sd_valid),
    .sd_ready(sd_ready),
    .sd_last(sd_last),
    .sd_data(sd_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_in(40'h0),
    .scan_out(scan_out)
  );

  // verdict

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] %s", $realtime, text);
    if (errors == 1) begin
      $display("BENCH FAIL");
    end
  endfunction

  // ahb master, one transfer at a time

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(posedge fab_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = 3'd2;
    do @(negedge fab_clk); while (ahb_hreadyout !== 1'b1);
    @(posedge fab_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    error = 1'b0;
    do begin
      @(negedge fab_clk);
      error = error || ahb_hresp === 1'b1;
    end while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, addr, data, rdata, error);
    if (error) begin
      fail($sformatf("write of %h to %h got ERROR", data, addr));
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, addr, 32'h0, data, error);
    if (error) begin
      fail($sformatf("read of %h got ERROR", addr));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    int polls = 0;
    do begin
      ahb_read(STATUS, value);
      polls++;
    end while (value != 32'h4 && polls < 10000);
    if (value != 32'h4) begin
      fail($sformatf("STATUS stays %h", value));
    end
  endtask

  // input stream

  logic [99:0] input_beats [64 * IN_BEATS];
  logic [31:0] table_entries [ENTRIES];

  task automatic send_codeword();
    for (int b = 0; b < IN_BEATS; b++) begin
      @(posedge core_clk);
      #0.1;
      sd_valid = 1'b1;
      sd_last = input_beats[b][96];
      sd_data = input_beats[b][95:0];
      do @(negedge core_clk); while (sd_ready !== 1'b1);
    end
    @(posedge core_clk);
    #0.1;
    sd_valid = 1'b0;
    sd_last = 1'b0;
  endtask

  // status beats as they leave

  realtime beat_time = 0.0;
  int beats_sent = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && dec_valid && dec_ready && dec_last) begin
      beat_time = $realtime;
      beats_sent++;
    end
  end

  task automatic release_status();
    status_go = 1'b1;
    @(negedge core_clk);
    status_go = 1'b0;
  endtask

  task automatic pulse_fab_reset(output realtime fall, output realtime rise);
    fab_rst_n = 1'b0;
    fall = $realtime;
    repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
    rise = $realtime;
  endtask

  // A trial holds the status beat and sends it OFFSET core cycles after fab_rst_n falls, or
  // before the fall when OFFSET is negative. A beat before the fall is cleared by the reset,
  // one sent while the reset is low or in the three fabric cycles after it may or may not
  // be counted, and a later one must be.
  task automatic trial(input int offset);
    realtime reset_fall;
    realtime reset_rise;
    logic [31:0] done;
    logic [31:0] failed;
    int sent = beats_sent;
    int low;
    int high;
    string where;

    ahb_write(CTRL, 32'h1);
    fork
      send_codeword();
    join_none
    do @(negedge core_clk); while (!(dec_valid && dec_last));
    repeat (4) @(negedge core_clk);

    if (offset < 0) begin
      release_status();
      repeat (-offset - 1) @(negedge core_clk);
      pulse_fab_reset(reset_fall, reset_rise);
    end else begin
      fork
        pulse_fab_reset(reset_fall, reset_rise);
        begin
          repeat (offset) @(negedge core_clk);
          release_status();
        end
      join
    end
    repeat (60) @(posedge fab_clk);
    if (beats_sent != sent + 1) begin
      fail($sformatf("offset %0d: %0d status beats sent", offset, beats_sent - sent));
    end

    ahb_read(DONE_COUNT, done);
    ahb_read(FAIL_COUNT, failed);
    if (beat_time < reset_fall) begin
      {low, high} = {32'd0, 32'd0};
      where = "before the reset";
    end else if (beat_time < reset_rise + 3.0 * fab_period) begin
      {low, high} = {32'd0, 32'd1};
      where = "in the open window";
    end else begin
      {low, high} = {32'd1, 32'd1};
      where = "after the window";
    end
    $display("offset %0d: beat %.3f ns after fab_rst_n fell, %s, DONE_COUNT %0d, FAIL_COUNT %0d", offset,
             beat_time - reset_fall, where, done, failed);
    if (done < low || done > high) begin
      fail($sformatf("offset %0d: DONE_COUNT %0d, FAIL_COUNT %0d, expected DONE_COUNT %0d to %0d", offset, done, failed,
                     low, high));
    end
    wait_idle();
  endtask

  initial begin
    int first = -8;
    int last = 40;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));

    $readmemh("tests/cases/lownoise/input.hex", input_beats);
    $readmemh("tests/cases/lownoise/table.hex", table_entries);

    // power-up
    repeat (8) @(posedge fab_clk);
    #0.1;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait_idle();
    for (int k = 0; k < ENTRIES; k++) begin
      ahb_write(TABLE_BASE + 12'(4 * k), table_entries[k]);
    end
    ahb_write(LIMIT, 32'h1);

    for (int offset = first; offset <= last; offset++) begin
      trial(offset);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    fail("watchdog");
    $finish;
  end

endmodule
