module channel_loader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sd_valid,
  input  logic         sd_last,
  input  logic [95:0]  sd_data,
  output logic         sd_ready,

  output logic         wr_valid,
  output logic         wr_sel,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,

  input  logic         cw_take,
  input  logic         cw_release,
  input  logic         release_sel,
  output logic         cw_ready,
  output logic         cw_sel
);

  localparam int LAST_BEAT = 287;
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FULL = 2'd1;
  localparam logic [1:0] DECODING = 2'd2;

  logic [1:0][1:0] state;
  logic [1:0][1:0] state_next;
  logic            fill_sel;
  logic            fill_sel_next;

  logic            ready;
  logic            accept;
  logic [8:0]      count;
  logic            count_at_end;
  logic            dropping;
  logic            complete;
  logic            forward;

  logic            beat_valid;
  logic [95:0]     beat_data;
  logic [95:0]     beat_held;
  logic [2:0]      beat_index;
  logic [5:0]      beat_column;
  logic            beat_sel;
  logic            beat_last;
  logic [191:0]    pair;
  logic            second_half;
  logic [1:0]      offset;
  logic [7:0]      column_base;
  logic [2:0]      word_index;

  logic            tail_valid;
  logic [47:0]     tail_data;
  logic [7:0]      tail_addr;
  logic            tail_sel;
  logic            tail_last;
  logic            wr_last;

  // framing
  assign accept = sd_valid & sd_ready;
  assign complete = accept & ~dropping & count_at_end & sd_last;
  assign forward = accept & ~dropping & (count_at_end ? sd_last : ~sd_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      count_at_end <= 1'b0;
      dropping <= 1'b0;
    end else if (accept) begin
      if (dropping) begin
        dropping <= ~sd_last;
      end else if (count_at_end) begin
        dropping <= ~sd_last;
      end
      if (dropping || sd_last || count_at_end) begin
        count <= '0;
        count_at_end <= 1'b0;
      end else begin
        count <= count + 1'b1;
        count_at_end <= count == 9'(LAST_BEAT - 1);
      end
    end
  end

  // macro states, filled and decoded in turn
  always_comb begin
    state_next = state;
    if (wr_last) begin
      state_next[wr_sel] = FULL;
    end
    if (cw_take) begin
      state_next[cw_sel] = DECODING;
    end
    if (cw_release) begin
      state_next[release_sel] = FREE;
    end
  end

  assign fill_sel_next = fill_sel ^ complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {FREE, FREE};
      fill_sel <= 1'b0;
      cw_sel <= 1'b0;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      fill_sel <= fill_sel_next;
      cw_sel <= cw_sel ^ cw_take;
      ready <= state_next[fill_sel_next] == FREE;
    end
  end

  // no beat is taken while in reset
  assign sd_ready = ready & rst_n;

  assign cw_ready = state[cw_sel] == FULL;

  // accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      beat_data <= sd_data;
      beat_index <= count[2:0];
      beat_column <= count[8:3];
      beat_sel <= fill_sel;
      beat_last <= complete;
    end
    if (beat_valid) begin
      beat_held <= beat_data;
    end
  end

  // Beat i of a block column closes word i - 1 (i = 1 to 4) or word i - 2 (i = 6, 7).
  // Beat 7 also closes the four-symbol word 6, which is written one cycle later.
  assign pair = {beat_data, beat_held};
  assign second_half = beat_index[2] & beat_index[1];
  assign offset = second_half ? 2'(beat_index - 3'd6) : 2'(beat_index - 3'd1);
  assign word_index = second_half ? beat_index - 3'd2 : beat_index - 3'd1;
  assign column_base = 8'({beat_column, 3'b000} - {3'b000, beat_column});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      wr_valid <= (beat_valid && beat_index != 3'd0 && beat_index != 3'd5) || tail_valid;
      wr_last <= tail_valid & tail_last;
      tail_valid <= beat_valid && beat_index == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_valid) begin
      wr_sel <= tail_sel;
      wr_addr <= tail_addr;
      wr_data <= {80'd0, tail_data};
    end else begin
      wr_sel <= beat_sel;
      wr_addr <= column_base + 8'(word_index);
      wr_data <= {8'd0, pair[24*offset +: 120]};
    end
    tail_data <= beat_data[95:48];
    tail_addr <= column_base + 8'd6;
    tail_sel <= beat_sel;
    tail_last <= beat_last;
  end

  // the sequencer takes only a full macro and releases only one in decode
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!cw_take || cw_ready)
        else $error("channel_loader: take without a full macro");
      assert (!cw_release || state[release_sel] == DECODING)
        else $error("channel_loader: release of a macro not in decode");
    end
  end

endmodule
