module sequencer
  import ldpc_pkg::*;
#(
  parameter int COLUMN_UNITS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      fab_req,
  input  logic [4:0]                limit,
  input  logic [10*CIRCULANTS-1:0]  table_flat,
  output logic                      core_ack,
  output logic                      core_in_use,

  input  logic                      cw_ready,
  input  logic                      cw_sel,
  output logic                      cw_take,
  output logic                      cw_release,
  output logic                      release_sel,

  output logic                      decode_sel,
  output logic [COLUMN_UNITS-1:0]   fetch_valid,
  output logic [COLUMN_UNITS*8-1:0] fetch_addr,
  output logic                      symbol_valid,
  output logic [3:0]                symbol_pos,

  output logic [3:0]                bank_valid,
  output logic [3:0]                bank_old,
  output logic [23:0]               bank_addr,
  output logic                      build_sel,
  output logic                      kill,
  output logic [COLUMN_UNITS*4-1:0] port_bank,
  output logic                      merge_first,
  output logic [4:0]                merge_slot,
  input  logic [3:0]                wb_nonzero,

  output logic [COLUMN_UNITS-1:0]   store_live,
  output logic [COLUMN_UNITS*6-1:0] store_col,
  output logic [5:0]                store_t,
  output logic                      store_pops,

  output logic [COLUMN_UNITS-1:0]   unit_valid,
  output logic                      unit_first_iter,
  output logic [4:0]                unit_slot,
  output logic [COLUMN_UNITS*4-1:0] unit_h0,
  output logic [COLUMN_UNITS*4-1:0] unit_h1,

  input  logic                      space_ok,
  input  logic                      status_sent,
  output logic                      slot_start,
  output logic                      status_valid,
  output logic [63:0]               status
);

  localparam logic LAST_HALF = COLUMN_UNITS == 1;
  localparam int MERGE = 13;
  localparam int VERDICT = 14;

  typedef struct packed {
    logic       valid;
    logic       output_pass;
    logic       first;
    logic       last;
    logic       last_iter;
    logic       pops;
    logic [4:0] slot;
    logic [4:0] iter;
  } slot_plan_t;

  typedef struct packed {
    logic       live;
    logic       decode;
    logic       first_slot;
    logic       last_slot;
    logic       iter_end;
    logic [4:0] slot;
  } stage_t;

  // enable handshake
  logic req_synced;
  logic ack;
  logic in_use;
  logic can_start;

  sync_bit u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(fab_req),
    .q(req_synced)
  );

  assign can_start = cw_ready && req_synced && ack;

  // slot being issued and the one planned after it
  slot_plan_t cur;
  slot_plan_t nxt;
  logic       run;
  logic [5:0] t;
  logic       half;
  logic [3:0] pos;
  logic [2:0] word;
  logic       settle;
  logic       out_pending;
  logic [4:0] limit_reg;
  logic       macro_sel;
  logic       sel;

  slot_plan_t succ;
  slot_plan_t fresh;
  logic       succ_take;
  logic       succ_leave;
  logic       fresh_take;

  logic opening;
  logic closing;
  logic planning;
  logic needs_space;
  logic go;
  logic start;

  // issue stage
  logic                                 iss_decode;
  logic                                 iss_output;
  logic                                 iss_first_iter;
  logic [COLUMN_UNITS-1:0][1:0][3:0]    iss_h;
  logic [COLUMN_UNITS-1:0][5:0]         iss_col;
  stage_t                               iss;

  logic [4:0]                           load_slot;
  logic [2:0]                           load_phase;
  logic [1:0][1:0][5:0]                 slot_shift;
  logic [1:0][1:0][3:0]                 slot_coef;
  logic [1:0][1:0][1:0]                 slot_row;
  logic [COLUMN_UNITS-1:0][5:0]         column;
  logic [COLUMN_UNITS-1:0][1:0][1:0]    row;
  logic [COLUMN_UNITS-1:0][1:0][5:0]    check;
  logic [COLUMN_UNITS-1:0][1:0][3:0]    coef;

  // stages after issue
  stage_t [VERDICT:1]                   stage;
  logic [2:0]                           unit_decode;
  logic [2:0]                           unit_first;
  logic [2:0][4:0]                      unit_slot_pipe;
  logic [2:0][COLUMN_UNITS-1:0][1:0][3:0] unit_h_pipe;

  // channel fetch
  logic                                 fetch_event;
  logic [COLUMN_UNITS-1:0][7:0]         fetch_target;
  logic                                 fetch_a;
  logic [7:0]                           fetch_a_addr;
  logic                                 fetch_b_wait;
  logic [7:0]                           fetch_b_wait_addr;
  logic                                 fetch_b;
  logic [7:0]                           fetch_b_addr;

  // verdict
  logic [8:0]                           failing;
  logic [8:0]                           failing_now;
  logic                                 converged;
  logic [2:0]                           failing_add;
  logic [4:0]                           verdict_iter;
  logic                                 verdict_last;
  logic [1:0]                           statuses_held;
  logic                                 busy;

  // next codeword, else an output-only pass for the one just decoded
  function automatic slot_plan_t start_plan(input logic pops, input logic startable, input logic [4:0] new_limit);
    slot_plan_t plan;
    plan = '0;
    if (startable) begin
      plan.valid = 1'b1;
      plan.first = 1'b1;
      plan.last_iter = new_limit == 5'd1;
      plan.pops = pops;
      plan.iter = 5'd1;
    end else if (pops) begin
      plan.valid = 1'b1;
      plan.output_pass = 1'b1;
      plan.pops = 1'b1;
    end
    return plan;
  endfunction

  // Plan the next slot while column t = 60 issues, in time to fetch its first channel
  // words. An iteration below the limit is followed at once by a speculative one.
  always_comb begin
    succ = cur;
    succ_take = 1'b0;
    succ_leave = 1'b0;
    if (cur.output_pass) begin
      if (cur.slot == 5'd15) begin
        succ = start_plan(1'b0, can_start, limit);
        succ_take = can_start;
      end else begin
        succ.slot = cur.slot + 5'd1;
      end
    end else if (!cur.last) begin
      succ.first = 1'b0;
      succ.slot = cur.iter[0] ? cur.slot + 5'd1 : cur.slot - 5'd1;
      succ.last = cur.iter[0] ? cur.slot == 5'd16 : cur.slot == 5'd1;
    end else if (!cur.last_iter) begin
      succ.first = 1'b1;
      succ.last = 1'b0;
      succ.iter = cur.iter + 5'd1;
      succ.last_iter = cur.iter + 5'd1 == limit_reg;
      succ.pops = 1'b0;
    end else begin
      succ = start_plan(1'b1, can_start, limit);
      succ_take = can_start;
      succ_leave = 1'b1;
    end
  end

  // start from idle, or after a converged codeword
  assign fresh = start_plan(out_pending, can_start, limit);
  assign fresh_take = can_start;

  // issue control
  assign opening = t == 6'd0 && !half;
  assign closing = t == 6'd63 && half == LAST_HALF;
  assign planning = t == 6'd60 && half == LAST_HALF;
  assign needs_space = cur.pops && cur.slot < 5'd16;
  assign go = run && !kill && !(opening && (settle || (needs_space && !space_ok)));
  assign start = !run && !kill && fresh.valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      cur <= '0;
      nxt <= '0;
      t <= '0;
      half <= 1'b0;
      pos <= '0;
      word <= '0;
      settle <= 1'b0;
      out_pending <= 1'b0;
      sel <= 1'b0;
    end else if (kill) begin
      run <= 1'b0;
      nxt <= '0;
      out_pending <= 1'b1;
    end else if (start) begin
      run <= 1'b1;
      cur <= fresh;
      t <= '0;
      half <= 1'b0;
      pos <= '0;
      word <= '0;
      settle <= 1'b1;
      out_pending <= 1'b0;
      if (fresh.first) begin
        sel <= !sel;
      end
    end else begin
      settle <= 1'b0;
      if (go) begin
        if (planning) begin
          nxt <= succ;
        end
        if (closing) begin
          run <= nxt.valid;
          cur <= nxt;
          nxt <= '0;
          if (nxt.valid && nxt.first) begin
            sel <= !sel;
          end
        end
        t <= t + 6'd1;
        if (t == 6'd63 && COLUMN_UNITS == 1) begin
          half <= !half;
        end
        if (pos == 4'd9 || t == 6'd63) begin
          pos <= '0;
          word <= word + 3'd1;
        end else begin
          pos <= pos + 4'd1;
        end
        if (t == 6'd63) begin
          word <= '0;
        end
      end
    end
  end

  // codeword in decode and its limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_take <= 1'b0;
      cw_release <= 1'b0;
      release_sel <= 1'b0;
      macro_sel <= 1'b0;
      limit_reg <= 5'd1;
    end else begin
      cw_take <= 1'b0;
      cw_release <= 1'b0;
      if (kill) begin
        cw_release <= 1'b1;
        release_sel <= macro_sel;
      end else if ((start && fresh_take) || (go && planning && succ_take)) begin
        cw_take <= 1'b1;
        macro_sel <= cw_sel;
        limit_reg <= limit;
      end
      if (!kill && go && planning && succ_leave) begin
        cw_release <= 1'b1;
        release_sel <= macro_sel;
      end
    end
  end

  assign decode_sel = macro_sel;

  // core side of the enable handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      in_use <= 1'b0;
    end else begin
      // hold the acknowledge through the take cycle, because in-use is set only after it and
      // the fabric would otherwise see both low while a codeword starts
      if (req_synced) begin
        ack <= 1'b1;
      end else if (!in_use && !cw_take) begin
        ack <= 1'b0;
      end
      if (cw_take) begin
        in_use <= 1'b1;
      end else if (!busy) begin
        in_use <= 1'b0;
      end
    end
  end

  assign core_ack = ack;
  assign core_in_use = in_use;

  // Shifts, coefficients and block rows of the slot's two block columns, taken from the
  // table once when the slot is loaded, off the path of every column. A start from idle
  // is always at slot 0, which an empty plan holds too.
  assign load_slot = nxt.slot;
  assign load_phase = 3'(load_slot % 5'd6);

  always_ff @(posedge clk) begin
    if (start || (go && closing)) begin
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < 2; i++) begin
          slot_shift[h][i] <= table_flat[10*{load_slot, 1'(h), 1'(i)} +: 6];
          slot_coef[h][i] <= table_flat[10*{load_slot, 1'(h), 1'(i)} + 6 +: 4];
          slot_row[h][i] <= rows_of(1'(h), load_phase)[2*i +: 2];
        end
      end
    end
  end

  // ports of the columns about to issue
  always_comb begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      column[u] = {cur.slot, COLUMN_UNITS == 1 ? half : 1'(u)};
      for (int i = 0; i < 2; i++) begin
        row[u][i] = slot_row[column[u][0]][i];
        check[u][i] = t + slot_shift[column[u][0]][i];
        coef[u][i] = slot_coef[column[u][0]][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss <= '0;
      iss_decode <= 1'b0;
      iss_output <= 1'b0;
      slot_start <= 1'b0;
    end else begin
      iss.live <= go;
      iss.decode <= go && !cur.output_pass;
      iss.first_slot <= cur.first;
      iss.last_slot <= cur.last;
      iss.iter_end <= go && !cur.output_pass && cur.last && closing;
      iss.slot <= cur.slot;
      iss_decode <= go && !cur.output_pass;
      iss_output <= go && cur.output_pass;
      slot_start <= go && opening && needs_space;
    end
  end

  always_ff @(posedge clk) begin
    iss_first_iter <= cur.iter == 5'd1;
    store_t <= t;
    store_pops <= cur.pops;
    symbol_pos <= pos;
    build_sel <= sel;
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      iss_col[u] <= column[u];
      iss_h[u] <= coef[u];
      for (int i = 0; i < 2; i++) begin
        port_bank[4*u+2*i +: 2] <= row[u][i];
      end
    end
    for (int b = 0; b < 4; b++) begin
      bank_addr[6*b +: 6] <= '0;
      for (int u = 0; u < COLUMN_UNITS; u++) begin
        for (int i = 0; i < 2; i++) begin
          if (row[u][i] == 2'(b)) begin
            bank_addr[6*b +: 6] <= check[u][i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      bank_old <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_valid[b] <= 1'b0;
        for (int u = 0; u < COLUMN_UNITS; u++) begin
          for (int i = 0; i < 2; i++) begin
            if (row[u][i] == 2'(b) && go && !cur.output_pass) begin
              bank_valid[b] <= 1'b1;
            end
          end
        end
        bank_old[b] <= cur.iter != 5'd1;
      end
    end
  end

  assign symbol_valid = iss_decode;

  always_comb begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      store_live[u] = iss_decode || iss_output;
      store_col[6*u +: 6] = iss_col[u];
    end
  end

  // stages to the merge and the write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[VERDICT-1:1], iss};
      if (kill) begin
        for (int s = 1; s <= VERDICT; s++) begin
          stage[s].live <= 1'b0;
          stage[s].decode <= 1'b0;
          stage[s].iter_end <= 1'b0;
        end
      end
    end
  end

  assign merge_first = stage[MERGE].first_slot;
  assign merge_slot = stage[MERGE].slot;

  // column unit inputs, cycle 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_decode <= '0;
    end else if (kill) begin
      unit_decode <= '0;
    end else begin
      unit_decode <= {unit_decode[1:0], iss_decode};
    end
  end

  always_ff @(posedge clk) begin
    unit_first <= {unit_first[1:0], iss_first_iter};
    unit_slot_pipe <= {unit_slot_pipe[1:0], iss.slot};
    unit_h_pipe <= {unit_h_pipe[1:0], iss_h};
  end

  always_comb begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      unit_valid[u] = unit_decode[2];
      unit_h0[4*u +: 4] = unit_h_pipe[2][u][0];
      unit_h1[4*u +: 4] = unit_h_pipe[2][u][1];
    end
  end

  assign unit_first_iter = unit_first[2];
  assign unit_slot = unit_slot_pipe[2];

  // Each unit fetches the word after the one its column stream has just opened, so the
  // channel word register always holds the next word. Unit B fetches a cycle after unit A
  // because the channel macro has a single port.
  always_comb begin
    fetch_event = 1'b0;
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      fetch_target[u] = '0;
    end
    if (start && !fresh.output_pass) begin
      fetch_event = 1'b1;
      for (int u = 0; u < COLUMN_UNITS; u++) begin
        fetch_target[u] = word_base({5'd0, 1'(u)});
      end
    end else if (go && pos == 4'd0) begin
      for (int u = 0; u < COLUMN_UNITS; u++) begin
        if (planning) begin
          fetch_event = succ.valid && !succ.output_pass;
          fetch_target[u] = word_base({succ.slot, COLUMN_UNITS == 1 ? 1'b0 : 1'(u)});
        end else if (t == 6'd60) begin
          fetch_event = !cur.output_pass;
          fetch_target[u] = word_base({cur.slot, 1'b1});
        end else begin
          fetch_event = !cur.output_pass;
          fetch_target[u] = word_base(column[u]) + 8'(word) + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_a <= 1'b0;
      fetch_b_wait <= 1'b0;
      fetch_b <= 1'b0;
    end else begin
      fetch_a <= fetch_event;
      fetch_b_wait <= fetch_event && COLUMN_UNITS == 2;
      fetch_b <= fetch_b_wait && !kill;
    end
  end

  always_ff @(posedge clk) begin
    fetch_a_addr <= fetch_target[0];
    fetch_b_wait_addr <= fetch_target[COLUMN_UNITS-1];
    fetch_b_addr <= fetch_b_wait_addr;
  end

  always_comb begin
    fetch_valid[0] = fetch_a;
    fetch_addr[7:0] = fetch_a_addr;
    if (COLUMN_UNITS == 2) begin
      fetch_valid[COLUMN_UNITS-1] = fetch_b;
      fetch_addr[8*COLUMN_UNITS-1 -: 8] = fetch_b_addr;
    end
  end

  // Count the failing checks over the write-backs of an iteration's last slot. The verdict
  // follows the write-back of its last column.
  assign failing_add = 3'(wb_nonzero[0]) + 3'(wb_nonzero[1]) + 3'(wb_nonzero[2]) + 3'(wb_nonzero[3]);
  assign failing_now = failing + 9'(failing_add);
  assign converged = failing == 9'd0 && wb_nonzero == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failing <= '0;
      verdict_iter <= '0;
      verdict_last <= 1'b0;
      kill <= 1'b0;
      status_valid <= 1'b0;
      status <= '0;
    end else begin
      if (go && closing && cur.last && !cur.output_pass) begin
        verdict_iter <= cur.iter;
        verdict_last <= cur.last_iter;
      end
      if (kill) begin
        failing <= '0;
      end else if (stage[VERDICT].iter_end) begin
        failing <= '0;
      end else if (stage[VERDICT].decode && stage[VERDICT].last_slot) begin
        failing <= failing_now;
      end
      kill <= stage[VERDICT].iter_end && converged && !verdict_last;
      status_valid <= stage[VERDICT].iter_end && (converged || verdict_last);
      if (stage[VERDICT].iter_end) begin
        status <= {39'd0, failing_now, 7'd0, converged, 3'd0, verdict_iter};
      end
    end
  end

  // status words not yet sent by the formatter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      statuses_held <= '0;
    end else begin
      statuses_held <= statuses_held + 2'(status_valid) - 2'(status_sent);
    end
  end

  // idle once nothing is issued, planned, in flight or waiting to be sent
  always_comb begin
    busy = run || nxt.valid || out_pending || iss.live || statuses_held != 2'd0;
    for (int s = 1; s <= VERDICT; s++) begin
      busy = busy || stage[s].live;
    end
  end

  // a fetch never meets the release of its macro
  assert property (@(posedge clk) disable iff (!rst_n) !(kill && (fetch_a || fetch_b)));

  function automatic logic [7:0] word_base(input logic [5:0] block_column);
    return 8'({block_column, 3'd0} - {3'd0, block_column});
  endfunction

endmodule
