module ahb_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  // sequential and nonsequential transfers are alike, and reserved data bits are dropped
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         core_ack,
  input  logic         core_in_use,
  input  logic         core_done_req,
  input  logic         core_fail_req,
  output logic         fab_req,
  output logic         fab_done_ack,
  output logic         fab_fail_ack,

  output logic [4:0]   limit,
  output logic [719:0] table_flat
);

  localparam int ENTRIES = 72;
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_LIMIT = 10'h002;
  localparam logic [9:0] WORD_DONE = 10'h004;
  localparam logic [9:0] WORD_FAIL = 10'h005;
  localparam logic [9:0] WORD_TABLE = 10'h040;

  logic        enable;
  logic        ack_sync;
  logic        busy_sync;
  logic        done_sync;
  logic        fail_sync;
  logic        done_last;
  logic        fail_last;
  logic [31:0] done_count;
  logic [31:0] fail_count;
  logic        writable;

  logic        take;
  logic [9:0]  word;
  logic [6:0]  index;
  logic        is_table;
  logic        mapped;
  logic        read_only;
  logic        bad;
  logic        guarded;
  logic        enable_now;
  logic [9:0]  entry;
  logic [31:0] read_value;

  logic        response_ready;
  logic        response_error;
  logic        ctrl_pending;
  logic        check_pending;
  logic        check_limit;
  logic [6:0]  check_index;
  logic        data_ok;
  logic        accept;

  // crossings from the core
  sync_bit #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_ack),
    .q(ack_sync)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_in_use),
    .q(busy_sync)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_done_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_done_req),
    .q(done_sync)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_fail_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_fail_req),
    .q(fail_sync)
  );

  assign fab_done_ack = done_sync;
  assign fab_fail_ack = fail_sync;

  // enable request
  // four-phase: each edge of the request waits for the acknowledge of the last one, so a
  // short enable pulse can't leave an old acknowledge that opens the table to writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req <= 1'b0;
    end else if (fab_req) begin
      fab_req <= enable | ~ack_sync;
    end else begin
      fab_req <= enable & ~ack_sync;
    end
  end

  assign writable = ~enable & ~fab_req & ~ack_sync & ~busy_sync;

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_last <= 1'b1;
      fail_last <= 1'b1;
      done_count <= '0;
      fail_count <= '0;
    end else begin
      done_last <= done_sync;
      fail_last <= fail_sync;
      if (done_sync & ~done_last) begin
        done_count <= done_count + 1'b1;
      end
      if (fail_sync & ~fail_last) begin
        fail_count <= fail_count + 1'b1;
      end
    end
  end

  // address phase decode
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word = ahb_haddr[11:2];
  assign index = 7'(word - WORD_TABLE);
  assign is_table = word >= WORD_TABLE && word < WORD_TABLE + 10'(ENTRIES);
  assign mapped = word == WORD_CTRL || word == WORD_STATUS || word == WORD_LIMIT
               || word == WORD_DONE || word == WORD_FAIL || is_table;
  assign read_only = word == WORD_STATUS || word == WORD_DONE || word == WORD_FAIL;
  assign bad = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || !mapped || (ahb_hwrite && read_only);
  assign guarded = ahb_hwrite && (word == WORD_LIMIT || is_table);

  // a read in the data phase of a control write sees the new value
  assign enable_now = ctrl_pending ? ahb_hwdata[0] : enable;

  always_comb begin
    entry = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      entry = entry | (table_flat[10*k +: 10] & {10{index == 7'(k)}});
    end
  end

  always_comb begin
    read_value = '0;
    case (word)
      WORD_CTRL: read_value[0] = enable_now;
      WORD_STATUS: read_value[2:0] = {~enable_now & ~fab_req & ~ack_sync & ~busy_sync, ack_sync, busy_sync};
      WORD_LIMIT: read_value[4:0] = limit;
      WORD_DONE: read_value = done_count;
      WORD_FAIL: read_value = fail_count;
      default: read_value[11:0] = {entry[9:6], 2'b00, entry[5:0]};
    endcase
  end

  // data checks of a protected write, made in its wait state
  assign data_ok = check_limit ? ahb_hwdata[4:0] != 5'd0 : ahb_hwdata[11:8] != 4'd0;
  assign accept = rst_n & check_pending & writable & data_ok;

  // response and data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      ahb_hrdata <= '0;
      ctrl_pending <= 1'b0;
      check_pending <= 1'b0;
      check_limit <= 1'b0;
      check_index <= '0;
      enable <= 1'b0;
    end else if (check_pending) begin
      response_ready <= accept;
      response_error <= ~accept;
      check_pending <= 1'b0;
    end else if (!response_ready && response_error) begin
      response_ready <= 1'b1;
    end else begin
      if (ctrl_pending) begin
        enable <= ahb_hwdata[0];
      end
      response_ready <= 1'b1;
      response_error <= 1'b0;
      ahb_hrdata <= '0;
      ctrl_pending <= 1'b0;
      if (take) begin
        if (bad) begin
          response_ready <= 1'b0;
          response_error <= 1'b1;
        end else if (guarded) begin
          response_ready <= 1'b0;
          check_pending <= 1'b1;
          check_limit <= word == WORD_LIMIT;
          check_index <= index;
        end else if (ahb_hwrite) begin
          ctrl_pending <= 1'b1;
        end else begin
          ahb_hrdata <= read_value;
        end
      end
    end
  end

  // no transfer completes while in reset
  assign ahb_hreadyout = response_ready & rst_n;
  assign ahb_hresp = response_error & rst_n;

  // limit and table keep their contents over a fabric reset
  always_ff @(posedge clk) begin
    if (accept && check_limit) begin
      limit <= ahb_hwdata[4:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (accept && !check_limit && check_index == 7'(k)) begin
        table_flat[10*k +: 10] <= {ahb_hwdata[11:8], ahb_hwdata[5:0]};
      end
    end
  end

endmodule
