module channel_tb #(
  parameter int UNITS = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [95:0] beat_t;

  logic clk = 1'b0;
  always #0.4715ns clk = ~clk;

  int errors = 0;
  int collide = 0;
  int gap_percent = 20;

  logic                 rst_n;
  logic                 sd_valid;
  logic                 sd_last;
  logic [95:0]          sd_data;
  logic                 sd_ready;
  logic                 wr_valid;
  logic                 wr_sel;
  logic [7:0]           wr_addr;
  logic [127:0]         wr_data;
  logic                 cw_take;
  logic                 cw_release;
  logic                 release_sel;
  logic                 cw_ready;
  logic                 cw_sel;
  logic                 decode_sel;
  logic [UNITS-1:0]     fetch_valid;
  logic [UNITS*8-1:0]   fetch_addr;
  logic [UNITS*120-1:0] word;

  channel_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .sd_valid(sd_valid),
    .sd_last(sd_last),
    .sd_data(sd_data),
    .sd_ready(sd_ready),
    .wr_valid(wr_valid),
    .wr_sel(wr_sel),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .cw_take(cw_take),
    .cw_release(cw_release),
    .release_sel(release_sel),
    .cw_ready(cw_ready),
    .cw_sel(cw_sel)
  );

  channel_buffer #(
    .COLUMN_UNITS(UNITS)
  ) u_buffer (
    .clk(clk),
    .wr_valid(wr_valid),
    .wr_sel(wr_sel),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .decode_sel(decode_sel),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .word(word)
  );

  // complete codewords in the order they must decode
  beat_t     expected [$];
  beat_t     current [288];
  int        complete_count = 0;
  int        taken_count = 0;
  int        released_count = 0;
  int        held = 0;
  bit        expect_sel = 1'b0;

  function automatic logic [119:0] packed_word(input int address);
    logic [119:0] result = '0;
    int column = address / 7;
    int first = 10 * (address % 7);
    for (int q = 0; q < 10 && first + q < 64; q++) begin
      int symbol = 64 * column + first + q;
      result[12*q +: 12] = current[symbol / 8][12*(symbol % 8) +: 12];
    end
    return result;
  endfunction

  function automatic beat_t random_beat();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  // source: one frame, a valid beat held until taken
  task automatic send(input beat_t data, input bit last);
    while ($urandom_range(99) < gap_percent) begin
      sd_valid = 1'b0;
      sd_data = random_beat();
      sd_last = 1'($urandom_range(1));
      @(posedge clk);
      #0.1ns;
    end
    sd_valid = 1'b1;
    sd_data = data;
    sd_last = last;
    @(negedge clk);
    while (!sd_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #0.1ns;
    sd_valid = 1'b0;
  endtask

  // normal: 288 beats, last on 287; short: last early; long: no last on 287, last later
  task automatic frame(input string kind, input int length);
    beat_t data;
    for (int b = 0; b < length; b++) begin
      data = random_beat();
      if (kind == "normal") begin
        expected.push_back(data);
      end
      send(data, b == length - 1);
      if (kind == "normal" && b == 287) begin
        complete_count++;
        held++;
      end
    end
  endtask

  // sink: take, fetch every word once, release in order
  int release_queue [$];

  task automatic decode_one();
    bit           sel;
    logic [119:0] want;
    int           unit;
    @(negedge clk);
    while (!cw_ready) begin
      @(negedge clk);
    end
    sel = cw_sel;
    if (sel !== expect_sel) begin
      $display("FAIL codeword %0d decodes from macro %b, want %b", taken_count, sel, expect_sel);
      errors++;
    end
    expect_sel = ~expect_sel;
    @(posedge clk);
    #0.1ns;
    cw_take = 1'b1;
    decode_sel = sel;
    @(posedge clk);
    #0.1ns;
    cw_take = 1'b0;
    for (int b = 0; b < 288; b++) begin
      current[b] = expected.pop_front();
    end
    taken_count++;
    for (int address = 0; address < 252; address++) begin
      unit = $urandom_range(UNITS - 1);
      fetch_valid = '0;
      fetch_valid[unit] = 1'b1;
      fetch_addr = {UNITS{8'($urandom())}};
      fetch_addr[8*unit +: 8] = 8'(address);
      if (collide == 1 && taken_count == 2 && address == 100) begin
        fetch_valid = '1;
      end
      want = packed_word(address);
      fork
        begin
          automatic int u = unit;
          automatic logic [119:0] w = want;
          automatic int a = address;
          @(posedge clk);
          @(posedge clk);
          @(negedge clk);
          if (word[120*u +: 120] !== w) begin
            $display("FAIL codeword %0d word %0d unit %0d: %h, want %h", taken_count - 1, a, u,
                     word[120*u +: 120], w);
            errors++;
          end
        end
      join_none
      @(posedge clk);
      #0.1ns;
      fetch_valid = '0;
      while ($urandom_range(99) < 30) begin
        @(posedge clk);
        #0.1ns;
      end
    end
    release_queue.push_back(int'(sel));
  endtask

  task automatic release_all();
    forever begin
      @(posedge clk);
      #0.1ns;
      cw_release = 1'b0;
      if (release_queue.size() != 0 && $urandom_range(99) < 2) begin
        release_sel = 1'(release_queue.pop_front());
        cw_release = 1'b1;
        released_count++;
        held--;
      end
    end
  endtask

  // sd_ready never offers a beat with both macros held
  int stalled = 0;

  always @(negedge clk) begin
    if (rst_n && held >= 2 && sd_valid && !sd_ready) begin
      stalled++;
    end
    if (rst_n && held >= 2 && sd_ready) begin
      $display("FAIL sd_ready with both macros held at %0t", $time);
      errors++;
    end
    if (!rst_n && sd_ready !== 1'b0) begin
      $display("FAIL sd_ready in reset at %0t", $time);
      errors++;
    end
    if (collide == 2 && wr_valid && taken_count > 0) begin
      fetch_valid[0] = 1'b1;
      decode_sel = wr_sel;
    end
  end

  task automatic framing_cases();
    frame("normal", 288);
    frame("short", 100);
    frame("normal", 288);
    frame("long", 293);
    frame("normal", 288);
    frame("short", 1);
    frame("normal", 288);
    frame("long", 289);
    frame("long", 576);
    frame("short", 287);
    frame("normal", 288);
    gap_percent = 0;
    frame("normal", 288);
    frame("normal", 288);
    frame("normal", 288);
    gap_percent = 20;
  endtask

  task automatic reset_core();
    @(posedge clk);
    #0.1ns;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1ns;
    rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("collide=%d", collide));
    rst_n = 1'b0;
    sd_valid = 1'b0;
    sd_last = 1'b0;
    sd_data = '0;
    cw_take = 1'b0;
    cw_release = 1'b0;
    release_sel = 1'b0;
    decode_sel = 1'b0;
    fetch_valid = '0;
    fetch_addr = '0;
    repeat (4) @(posedge clk);
    #0.1ns;
    rst_n = 1'b1;

    // every framing case, with the sink slow enough to fill both macros
    fork
      release_all();
    join_none
    fork
      framing_cases();
      begin
        repeat (3) @(posedge clk);
        while (taken_count < 8) decode_one();
      end
    join
    while (released_count < 8) @(posedge clk);

    // core reset with one codeword loaded and one part loaded: both are lost
    frame("normal", 288);
    fork
      frame("normal", 200);
      begin
        while (held < 1) @(posedge clk);
        repeat (150) @(posedge clk);
        reset_core();
      end
    join_any
    disable fork;
    expected.delete();
    release_queue.delete();
    held = 0;
    expect_sel = 1'b0;
    #0.1ns;
    sd_valid = 1'b0;
    cw_take = 1'b0;
    cw_release = 1'b0;
    fetch_valid = '0;
    @(negedge clk);
    if (cw_ready) begin
      $display("FAIL a codeword survived the core reset");
      errors++;
    end

    // a beat offered in the first cycle after reset, then traffic again
    gap_percent = 0;
    fork
      release_all();
    join_none
    fork
      begin
        frame("normal", 288);
        gap_percent = 20;
        frame("short", 50);
        frame("normal", 288);
      end
      begin
        repeat (2) decode_one();
      end
    join
    repeat (20) @(posedge clk);
    if (stalled < 100) begin
      $display("FAIL the source was held back for only %0d cycles", stalled);
      errors++;
    end
    if (errors == 0) begin
      $display("channel_tb PASS (%0d codewords, %0d units, %0d cycles held back)", taken_count, UNITS, stalled);
    end else begin
      $fatal(1, "channel_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "channel_tb FAIL: watchdog");
  end

endmodule
