module output_formatter #(
  parameter int COLUMN_UNITS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [COLUMN_UNITS-1:0]   pop_valid,
  input  logic [COLUMN_UNITS*6-1:0] pop_col,
  input  logic [COLUMN_UNITS*6-1:0] pop_t,
  input  logic [COLUMN_UNITS*4-1:0] pop_sym,

  input  logic                      status_valid,
  input  logic [63:0]               status,
  input  logic                      slot_start,
  output logic                      space_ok,

  output logic                      dec_valid,
  output logic                      dec_last,
  output logic [63:0]               dec_data,
  input  logic                      dec_ready,

  input  logic                      fab_done_ack,
  input  logic                      fab_fail_ack,
  output logic                      core_done_req,
  output logic                      core_fail_req
);

  localparam int ENTRIES = 16;
  localparam int SLOT_BEATS = 8;

  logic [COLUMN_UNITS-1:0][3:0]  pop_entry;
  logic [COLUMN_UNITS-1:0]       pop_closes;
  logic [COLUMN_UNITS-1:0][14:0] place;
  logic [COLUMN_UNITS-1:0][3:0]  in_symbol;
  logic [COLUMN_UNITS-1:0][59:0] partial;

  logic [ENTRIES-1:0][63:0]      beats;
  logic [ENTRIES-1:0]            filled;
  logic [ENTRIES-1:0]            fill;
  logic [ENTRIES-1:0]            drain;

  logic                          output_valid;
  logic [6:0]                    read_count;
  logic                          status_phase;
  logic [ENTRIES-1:0]            read_select;
  logic [63:0]                   head_beat;
  logic                          skid_valid;
  logic [64:0]                   skid_beat;
  logic [64:0]                   next_beat;
  logic                          output_free;
  logic                          send_data;
  logic                          send_status;
  logic [4:0]                    reserved;

  logic [1:0][14:0]              held_status;
  logic                          status_head;
  logic                          status_tail;
  logic [1:0]                    status_count;
  logic [14:0]                   head_status;

  logic                          leave;
  logic [1:0]                    event_now;
  logic [1:0]                    pending;
  logic [1:0]                    request;
  logic [1:0]                    ack_sync;
  logic [1:0]                    raise;

  // Data beat b goes to entry b mod 16 = {column[1:0], t[5:4]}. With two units, entries
  // with bit 2 set hold odd block columns and are written by unit B only. Symbol places
  // and entry writes are decoded as the decisions come in.
  always_comb begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      pop_entry[u] = {pop_col[6*u +: 2], pop_t[6*u+4 +: 2]};
      pop_closes[u] = pop_valid[u] && pop_t[6*u +: 4] == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place <= '0;
      fill <= '0;
    end else begin
      for (int u = 0; u < COLUMN_UNITS; u++) begin
        for (int k = 0; k < 15; k++) begin
          place[u][k] <= pop_valid[u] && pop_t[6*u +: 4] == 4'(k);
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        fill[e] <= pop_closes[e / 4 % COLUMN_UNITS] && pop_entry[e / 4 % COLUMN_UNITS] == 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      in_symbol[u] <= pop_sym[4*u +: 4];
      for (int k = 0; k < 15; k++) begin
        if (place[u][k]) begin
          partial[u][4*k +: 4] <= in_symbol[u];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill[e]) begin
        beats[e] <= {in_symbol[e / 4 % COLUMN_UNITS], partial[e / 4 % COLUMN_UNITS]};
      end
    end
  end

  // Buffer reads wait only on the skid register, so dec_ready loads the output
  // register alone. The read pointer is one-hot to keep the wide read mux shallow.
  // No beat is offered in reset.
  assign dec_valid = output_valid & rst_n;
  assign send_data = ~skid_valid & ~status_phase & |(filled & read_select);
  assign send_status = ~skid_valid & status_phase & status_count != 2'd0;
  assign drain = read_select & {ENTRIES{send_data}};
  assign head_status = held_status[status_head];

  always_comb begin
    head_beat = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_beat = head_beat | (beats[e] & {64{read_select[e]}});
    end
  end

  assign next_beat = ~status_phase ? {1'b0, head_beat}
                   : {1'b1, 39'd0, head_status[14:6], 7'd0, head_status[5], 3'd0, head_status[4:0]};
  assign output_free = ~output_valid | dec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      read_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
      read_count <= '0;
      status_phase <= 1'b0;
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      dec_last <= 1'b0;
    end else begin
      filled <= (filled & ~drain) | fill;
      if (send_data) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
        read_count <= read_count + 1'b1;
        status_phase <= read_count == 7'd127;
      end
      if (send_status) begin
        status_phase <= 1'b0;
      end
      if (output_free) begin
        output_valid <= skid_valid | send_data | send_status;
        skid_valid <= 1'b0;
        dec_last <= skid_valid ? skid_beat[64] : next_beat[64];
      end else if (send_data || send_status) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      dec_data <= skid_valid ? skid_beat[63:0] : next_beat[63:0];
    end
    if (!skid_valid) begin
      skid_beat <= next_beat;
    end
  end

  // space for the next output slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (slot_start ? 5'(SLOT_BEATS) : 5'd0) - {4'd0, send_data};
    end
  end

  assign space_ok = reserved <= 5'(ENTRIES - SLOT_BEATS);

  // status words, iterations [4:0], converged [8], failing checks [24:16]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_head <= 1'b0;
      status_tail <= 1'b0;
      status_count <= '0;
    end else begin
      status_tail <= status_tail ^ status_valid;
      status_head <= status_head ^ send_status;
      status_count <= status_count + {1'b0, status_valid} - {1'b0, send_status};
    end
  end

  always_ff @(posedge clk) begin
    if (status_valid) begin
      held_status[status_tail] <= {status[24:16], status[8], status[4:0]};
    end
  end

  // event handshakes, done [0] and fail [1]
  assign leave = dec_valid & dec_ready & dec_last;
  assign event_now = {leave & ~dec_data[8], leave};

  sync_bit #(.RESET_VALUE(1'b1)) u_done_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fab_done_ack),
    .q(ack_sync[0])
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_fail_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fab_fail_ack),
    .q(ack_sync[1])
  );

  assign raise = ~request & ~ack_sync & pending;

  // An event that finds one already pending is dropped. That happens only while the
  // fabric is held in reset, whose counters start again from zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      pending <= '0;
    end else begin
      request <= (request & ~ack_sync) | raise;
      pending <= (pending & ~raise) | event_now;
    end
  end

  assign core_done_req = request[0];
  assign core_fail_req = request[1];

  // the sequencer keeps within the buffer and the status store
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((fill & filled) == '0)
        else $error("output_formatter: beat written over one not yet sent");
      assert (!(status_valid && status_count == 2'd2 && !send_status))
        else $error("output_formatter: third status word");
      assert (!(slot_start && reserved > 5'(ENTRIES - SLOT_BEATS)))
        else $error("output_formatter: slot started without space");
      for (int u = 0; u < COLUMN_UNITS; u++) begin
        assert (!pop_valid[u] || (pop_col[6*u +: 6] < 6'd32 && (COLUMN_UNITS == 1 || pop_col[6*u] == 1'(u))))
          else $error("output_formatter: decision outside the payload or from the wrong unit");
      end
      assert (!status_valid || (status[63:25] == '0 && status[15:9] == '0 && status[7:5] == '0))
        else $error("output_formatter: reserved status bits set");
    end
  end

endmodule
