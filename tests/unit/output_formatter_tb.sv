module output_formatter_tb #(
  parameter int UNITS = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CODEWORDS = 6;
  localparam int DEPTH = 14;

  typedef struct {
    int         due;
    int         unit;
    logic [5:0] col;
    logic [5:0] t;
    logic [3:0] sym;
  } decision_t;

  logic clk = 1'b0;
  always #0.4715ns clk = ~clk;

  logic fab_clk = 1'b0;
  always #1.25ns fab_clk = ~fab_clk;

  int errors = 0;
  int ready_percent = 60;
  int break_case = 0;
  int cycle = 0;

  logic                 rst_n;
  logic [UNITS-1:0]     pop_valid;
  logic [UNITS*6-1:0]   pop_col;
  logic [UNITS*6-1:0]   pop_t;
  logic [UNITS*4-1:0]   pop_sym;
  logic                 status_valid;
  logic [63:0]          status;
  logic                 slot_start;
  logic                 space_ok;
  logic                 dec_valid;
  logic                 dec_last;
  logic [63:0]          dec_data;
  logic                 dec_ready;
  logic                 fab_done_ack;
  logic                 fab_fail_ack;
  logic                 core_done_req;
  logic                 core_fail_req;

  output_formatter #(
    .COLUMN_UNITS(UNITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .pop_valid(pop_valid),
    .pop_col(pop_col),
    .pop_t(pop_t),
    .pop_sym(pop_sym),
    .status_valid(status_valid),
    .status(status),
    .slot_start(slot_start),
    .space_ok(space_ok),
    .dec_valid(dec_valid),
    .dec_last(dec_last),
    .dec_data(dec_data),
    .dec_ready(dec_ready),
    .fab_done_ack(fab_done_ack),
    .fab_fail_ack(fab_fail_ack),
    .core_done_req(core_done_req),
    .core_fail_req(core_fail_req)
  );

  // expected stream, 129 beats a codeword
  logic [64:0] expected [$];
  int          beats_seen = 0;
  int          status_seen = 0;
  int          fails_sent = 0;
  int          most_held = 0;
  int          waits = 0;

  decision_t pipe [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // decision store stand-in: pops leave DEPTH cycles after issue
  always @(posedge clk) begin
    #0.1ns;
    for (int u = 0; u < UNITS; u++) begin
      pop_valid[u] = 1'b0;
      pop_col[6*u +: 6] = 6'($urandom());
      pop_t[6*u +: 6] = 6'($urandom());
      pop_sym[4*u +: 4] = 4'($urandom());
    end
    while (pipe.size() != 0 && pipe[0].due <= cycle) begin
      pop_valid[pipe[0].unit] = 1'b1;
      pop_col[6*pipe[0].unit +: 6] = pipe[0].col;
      pop_t[6*pipe[0].unit +: 6] = pipe[0].t;
      pop_sym[4*pipe[0].unit +: 4] = pipe[0].sym;
      void'(pipe.pop_front());
    end
  end

  function automatic decision_t pop_of(input int due, input int unit, input int col, input int t,
                                       input logic [3:0] sym);
    decision_t p;
    p.due = due;
    p.unit = unit;
    p.col = 6'(col);
    p.t = 6'(t);
    p.sym = sym;
    return p;
  endfunction

  // sequencer stand-in for one codeword's output slots
  task automatic send_codeword(input bit late_b);
    logic [3:0]  symbols [2048];
    logic [63:0] word;
    logic [63:0] status_word;
    int          lag;
    for (int n = 0; n < 2048; n++) begin
      symbols[n] = 4'($urandom());
    end
    for (int b = 0; b < 128; b++) begin
      for (int k = 0; k < 16; k++) begin
        word[4*k +: 4] = symbols[16*b + k];
      end
      expected.push_back({1'b0, word});
    end
    status_word = '0;
    status_word[4:0] = 5'($urandom_range(31, 1));
    status_word[8] = 1'($urandom_range(1));
    status_word[24:16] = 9'($urandom_range(256));
    if (break_case == 2) begin
      status_word[12] = 1'b1;
    end
    expected.push_back({1'b1, status_word});
    fails_sent += status_word[8] ? 0 : 1;

    // status word ahead of the first pop
    repeat ($urandom_range(20)) @(posedge clk);
    #0.2ns;
    status_valid = 1'b1;
    status = status_word;
    @(posedge clk);
    #0.2ns;
    status_valid = 1'b0;
    status = 64'($urandom());

    for (int p = 0; p < 16; p++) begin
      @(negedge clk);
      while (!space_ok && !(break_case == 1 && p == 3)) begin
        waits++;
        @(negedge clk);
      end
      @(posedge clk);
      #0.2ns;
      slot_start = 1'b1;
      @(posedge clk);
      #0.2ns;
      slot_start = 1'b0;
      lag = late_b ? 1 : 0;
      for (int c = 0; c < 2; c++) begin
        for (int t = 0; t < 64; t++) begin
          while ($urandom_range(99) < 10) begin
            @(posedge clk);
            #0.2ns;
          end
          if (UNITS == 2) begin
            pipe.push_back(pop_of(cycle + DEPTH, 0, 2 * p, t, symbols[64 * (2 * p) + t]));
            pipe.push_back(pop_of(cycle + DEPTH + lag, 1, 2 * p + 1, t, symbols[64 * (2 * p + 1) + t]));
          end else begin
            pipe.push_back(pop_of(cycle + DEPTH, 0, 2 * p + c, t, symbols[64 * (2 * p + c) + t]));
          end
          @(posedge clk);
          #0.2ns;
        end
        if (UNITS == 2) begin
          break;
        end
      end
    end
  endtask

  // sink with random back-pressure, data held while not taken
  logic [64:0] offered;
  bit          pending = 1'b0;

  always @(posedge clk) begin
    #0.1ns;
    dec_ready = $urandom_range(99) < ready_percent;
  end

  always @(negedge clk) begin
    if (!rst_n && dec_valid !== 1'b0) begin
      $display("FAIL dec_valid in reset at %0t", $time);
      errors++;
    end
    if (pending && rst_n && (!dec_valid || {dec_last, dec_data} !== offered)) begin
      $display("FAIL beat changed before it was taken at %0t", $time);
      errors++;
    end
    pending = 1'b0;
    if (rst_n && dec_valid) begin
      if (dec_ready) begin
        if (expected.size() == 0) begin
          $display("FAIL unexpected beat %h at %0t", dec_data, $time);
          errors++;
        end else begin
          if ({dec_last, dec_data} !== expected[0]) begin
            $display("FAIL beat %0d: last %b data %h, want last %b data %h", beats_seen % 129, dec_last,
                     dec_data, expected[0][64], expected[0][63:0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        beats_seen++;
        status_seen += dec_last ? 1 : 0;
      end else begin
        pending = 1'b1;
        offered = {dec_last, dec_data};
      end
    end
    if (int'(dut.status_count) > most_held) begin
      most_held = int'(dut.status_count);
    end
  end

  // fabric side: counts rising edges of its synchronized copies
  logic [1:0] done_sync = 2'b11;
  logic [1:0] fail_sync = 2'b11;
  logic       done_last = 1'b1;
  logic       fail_last = 1'b1;
  int         done_count = 0;
  int         fail_count = 0;

  always @(posedge fab_clk) begin
    done_sync <= {done_sync[0], core_done_req};
    fail_sync <= {fail_sync[0], core_fail_req};
    done_last <= done_sync[1];
    fail_last <= fail_sync[1];
    if (done_sync[1] && !done_last) done_count <= done_count + 1;
    if (fail_sync[1] && !fail_last) fail_count <= fail_count + 1;
  end

  assign fab_done_ack = done_sync[1];
  assign fab_fail_ack = fail_sync[1];

  task automatic drain(input int status_total);
    int guard = 0;
    while (status_seen < status_total && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    repeat (100) @(posedge clk);
  endtask

  task automatic reset_core();
    @(posedge clk);
    #0.2ns;
    rst_n = 1'b0;
    pipe.delete();
    repeat (4) @(posedge clk);
    #0.2ns;
    rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("break=%d", break_case));
    rst_n = 1'b0;
    pop_valid = '0;
    pop_col = '0;
    pop_t = '0;
    pop_sym = '0;
    status_valid = 1'b0;
    status = '0;
    slot_start = 1'b0;
    dec_ready = 1'b0;
    repeat (5) @(posedge clk);
    #0.2ns;
    rst_n = 1'b1;

    // back-to-back codewords, unit B level with unit A or a cycle behind
    for (int k = 0; k < CODEWORDS; k++) begin
      send_codeword(k % 2 == 1);
    end
    drain(CODEWORDS);
    if (done_count != CODEWORDS || fail_count != fails_sent) begin
      $display("FAIL counted %0d done and %0d failed, want %0d and %0d", done_count, fail_count,
               CODEWORDS, fails_sent);
      errors++;
    end

    // core reset in the middle of a codeword
    fork
      send_codeword(1'b0);
      begin
        repeat (700) @(posedge clk);
        reset_core();
      end
    join_any
    disable fork;
    pipe.delete();
    #0.2ns;
    status_valid = 1'b0;
    slot_start = 1'b0;
    expected.delete();
    status_seen = 0;
    @(negedge clk);
    if (dec_valid || !space_ok || core_done_req || core_fail_req) begin
      $display("FAIL state left after the core reset");
      errors++;
    end
    send_codeword(1'b1);
    drain(1);
    if (done_count != CODEWORDS + 1) begin
      $display("FAIL counted %0d done after the reset, want %0d", done_count, CODEWORDS + 1);
      errors++;
    end
    if (most_held < 2 && ready_percent < 50) begin
      $display("FAIL never held two status words");
      errors++;
    end
    if (errors == 0) begin
      $display("output_formatter_tb PASS (%0d units, %0d beats, %0d slot waits, %0d status words held at most)",
               UNITS, beats_seen, waits, most_held);
    end else begin
      $fatal(1, "output_formatter_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "output_formatter_tb FAIL: watchdog");
  end

endmodule
