module column_unit_tb;
  import ldpc_pkg::*;

  localparam int TAG_W = 12;
  localparam int MAX_VECTORS = 65536;
  localparam int RESULT_W = 84;

  typedef struct {
    int index;
    int issued;
  } flight_t;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              in_valid = 1'b0;
  logic [TAG_W-1:0]  in_tag;
  logic              first_iter;
  logic [4:0]        slot;
  logic [3:0]        h0;
  logic [3:0]        h1;
  logic [3:0]        z_old;
  logic [11:0]       llr;
  logic [63:0]       old0;
  logic [63:0]       old1;
  logic              out_valid;
  logic [TAG_W-1:0]  out_tag;
  logic [3:0]        z_new;
  logic [35:0]       dev0;
  logic [3:0]        syn0;
  logic [35:0]       dev1;
  logic [3:0]        syn1;

  column_unit #(
    .TAG_W (TAG_W)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .first_iter (first_iter),
    .slot       (slot),
    .h0         (h0),
    .h1         (h1),
    .z_old      (z_old),
    .llr        (llr),
    .old0       (old0),
    .old1       (old1),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .z_new      (z_new),
    .dev0       (dev0),
    .syn0       (syn0),
    .dev1       (dev1),
    .syn1       (syn1)
  );

  always #5 clk = ~clk;

  logic [255:0] vectors [MAX_VECTORS + 1];
  string        path;
  int           count;
  int           cycle = 0;
  int           next = 0;
  int           checked = 0;
  int           failed = 0;
  int           last_check = 0;
  int           reset_at;
  int           reset_left = 0;
  flight_t      flight [$];
  int           retry [$];

  function automatic void report_mismatch(int index, logic [RESULT_W-1:0] got, logic [RESULT_W-1:0] want);
    if (failed < 10) begin
      $display("vector %0d: got z %h dev0 %h syn0 %h dev1 %h syn1 %h", index,
               got[83:80], got[79:44], got[43:40], got[39:4], got[3:0]);
      $display("vector %0d: want z %h dev0 %h syn0 %h dev1 %h syn1 %h", index,
               want[83:80], want[79:44], want[43:40], want[39:4], want[3:0]);
    end
  endfunction

  // outputs are checked and inputs driven at the falling edge
  task automatic check_outputs();
    flight_t item;
    logic [RESULT_W-1:0] got;
    logic [RESULT_W-1:0] want;
    if (!out_valid) begin
      return;
    end
    if (flight.size() == 0) begin
      $display("out_valid with no column in flight at cycle %0d", cycle);
      failed++;
      return;
    end
    item = flight.pop_front();
    got = {z_new, dev0, syn0, dev1, syn1};
    want = vectors[item.index + 1][91:8];
    checked++;
    last_check = cycle;
    if (cycle - item.issued != CU_LATENCY) begin
      $display("vector %0d left after %0d cycles", item.index, cycle - item.issued);
      failed++;
    end else if (out_tag !== TAG_W'(item.index)) begin
      $display("vector %0d left with tag %h", item.index, out_tag);
      failed++;
    end else if ($isunknown(got) || got !== want) begin
      report_mismatch(item.index, got, want);
      failed++;
    end
  endtask

  task automatic drive_inputs();
    int index;
    logic [255:0] word;
    in_valid = 1'b0;
    word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    index = -1;
    if (next < count && ($urandom_range(7) != 0)) begin
      index = next;
      next++;
    end else if (next >= count && retry.size() > 0) begin
      index = retry.pop_front();
    end
    if (index >= 0) begin
      word = vectors[index + 1];
      in_valid = 1'b1;
      if (rst_n && reset_left == 0) begin
        flight.push_back('{index: index, issued: cycle});
      end else begin
        retry.push_back(index);
      end
    end
    in_tag = TAG_W'(index);
    first_iter = word[252];
    slot = word[248:244];
    h0 = word[243:240];
    h1 = word[239:236];
    z_old = word[235:232];
    llr = word[231:220];
    old0 = word[219:156];
    old1 = word[155:92];

    // nothing that a bubble or a first iteration leaves unread may reach a result
    if (!in_valid) begin
      {first_iter, slot, h0, h1, z_old, llr, old0, old1} = 'x;
    end else if (first_iter) begin
      {z_old, old0, old1} = 'x;
    end
  endtask

  // saturations reached by valid columns, which the top-level bench never reaches
  int saturated_outgoing0 = 0;
  int saturated_outgoing1 = 0;
  int saturated_missing = 0;

  always @(posedge clk) begin
    if (rst_n && in_valid && !first_iter) begin
      if (dut.u_extra0.missing_sum > 6'(REL_MAX) || dut.u_extra1.missing_sum > 6'(REL_MAX)) begin
        saturated_missing++;
      end
    end
    if (rst_n && dut.valid_pipe[0]) begin
      for (int x = 0; x < 16; x++) begin
        if (6'(dut.channel_rel[x]) + 6'(dut.message1[x]) > 6'(REL_MAX)) begin
          saturated_outgoing0++;
        end
        if (6'(dut.channel_rel[x]) + 6'(dut.message0[x]) > 6'(REL_MAX)) begin
          saturated_outgoing1++;
        end
      end
    end
  end

  // a reset in mid-traffic drops the columns in flight, which are issued again later
  task automatic apply_reset();
    if (cycle == reset_at) begin
      reset_left = 2;
      $display("reset at cycle %0d drops %0d columns in flight", cycle, flight.size());
      while (flight.size() > 0) begin
        retry.push_back(flight.pop_front().index);
      end
    end
    rst_n = (reset_left == 0);
    if (reset_left > 0) begin
      reset_left--;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/column_unit/vectors.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "no vectors in %s", path);
    end
    reset_at = 4 + count / 3;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (next < count || retry.size() > 0 || flight.size() > 0) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      apply_reset();
      drive_inputs();
      if (cycle - last_check > 100) begin
        $fatal(1, "no result for 100 cycles at cycle %0d", cycle);
      end
    end

    repeat (2 * CU_LATENCY) begin
      @(negedge clk);
      cycle++;
      check_outputs();
    end
    $display("column_unit: %0d passed, %0d failed", checked - failed, failed);
    $display("saturations: outgoing0 %0d, outgoing1 %0d, missing element %0d",
             saturated_outgoing0, saturated_outgoing1, saturated_missing);
    if (saturated_outgoing0 == 0 || saturated_outgoing1 == 0 || saturated_missing == 0) begin
      $display("a saturation branch was not reached");
      failed++;
    end
    if (failed == 0 && checked == count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d of %0d vectors failed or went unchecked", count - checked + failed, count);
    end
    $finish;
  end

endmodule
