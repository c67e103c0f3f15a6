`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 40;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_0100;
  localparam int PATTERN_BITS = 64;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic sd_ready;
  logic dec_valid;
  logic dec_last;
  logic [63:0] dec_data;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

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
    .dec_ready(1'b0),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift period, in phase
  always #5 begin
    core_clk = ~core_clk;
    fab_clk = ~fab_clk;
  end

  // marker, then 0011 repeated
  function automatic logic pattern_bit(int index);
    if (index < MARKER_BITS) begin
      return MARKER[MARKER_BITS-1-index];
    end
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  int length [CHAINS];
  bit inverts [CHAINS];
  bit listed [CHAINS];
  int errors [CHAINS];
  int longest;
  int failed;

  initial begin
    string path;
    string domain;
    int file;
    int chain;
    int chain_length;
    int chain_inverts;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("BENCH FAIL: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot read %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%d %s %d %d", chain, domain, chain_length, chain_inverts) == 4) begin
      if (chain < 0 || chain >= CHAINS || chain_length <= 0) begin
        $display("BENCH FAIL: bad line for chain %0d in %s", chain, path);
        $fatal(1);
      end
      length[chain] = chain_length;
      inverts[chain] = chain_inverts[0];
      listed[chain] = 1'b1;
    end
    $fclose(file);

    longest = 0;
    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!listed[index]) begin
        $display("chain %0d has no traced length", index);
        failed++;
      end else if (length[index] > longest) begin
        longest = length[index];
      end
    end

    // check, then drive the next bit, at each falling edge
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CHAINS; index++) begin
        int position;
        position = cycle - length[index];
        if (listed[index] && position >= 0 && position < PATTERN_BITS &&
            scan_out[index] !== (pattern_bit(position) ^ inverts[index])) begin
          if (errors[index] == 0) begin
            $display("chain %0d: scan_out is %b at bit %0d of the pattern, %b expected", index, scan_out[index], position,
                     pattern_bit(position) ^ inverts[index]);
          end
          errors[index]++;
        end
      end
      for (int index = 0; index < CHAINS; index++) begin
        scan_in[index] = cycle < PATTERN_BITS ? pattern_bit(cycle) : 1'b0;
      end
    end

    for (int index = 0; index < CHAINS; index++) begin
      if (errors[index] != 0) begin
        $display("chain %0d: %0d of %0d pattern bits wrong", index, errors[index], PATTERN_BITS);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("BENCH FAIL: %0d of %0d chains broken", failed, CHAINS);
      $fatal(1);
    end
    $display("BENCH PASS: %0d chains, longest %0d flops, %0d pattern bits each", CHAINS, longest, PATTERN_BITS);
    $finish;
  end

endmodule
