module copy_history
  import ldpc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            fab_req,
  input  logic [4:0]                      limit,
  input  logic [10*CIRCULANTS-1:0]        table_flat,
  input  logic                            cw_ready,
  input  logic                            cw_sel,
  input  logic [3:0]                      wb_nonzero,
  input  logic                            space_ok,
  input  logic                            status_sent,

  input  logic [3:0]                      merge_valid,
  input  logic [3:0][4*DEV_W-1:0]         merge_dev,
  input  logic [3:0][3:0]                 merge_syn
);

  // the syndromes only time the verdict, so any value is taken
`include "sequencer_harness.svh"

  // one check address followed in every bank
  logic [5:0] tracked;

  always_ff @(posedge clk) begin
    tracked <= tracked;
  end

  // Invariants of the schedule, asserted beside the two written checks so that all of them
  // are inductive over 18 cycles. With one unit a slot takes 128 positions, the two block
  // columns one after the other, and with two units 64, both columns at once.
  localparam logic [6:0] PLANNED = COLUMN_UNITS == 1 ? 7'd124 : 7'd60;

  logic [6:0] position;
  logic       decoding;
  logic       second_slot;

  assign position = {u_sequencer.half, u_sequencer.t};
  assign decoding = u_sequencer.run && !u_sequencer.cur.output_pass;
  assign second_slot = u_sequencer.cur.iter[0] ? u_sequencer.cur.slot == 5'd1 : u_sequencer.cur.slot == 5'd16;

  // plan {valid, output_pass, first, last, last_iter, pops, slot, iter}
  function automatic logic plan_consistent(input logic [15:0] plan);
    logic       first;
    logic       last;
    logic [4:0] slot;
    logic [4:0] iter;
    {first, last, slot, iter} = {plan[13], plan[12], plan[9:5], plan[4:0]};
    return slot < 5'd18
      && first == (slot == (iter[0] ? 5'd0 : 5'd17))
      && last == (slot == (iter[0] ? 5'd17 : 5'd0));
  endfunction

  always_comb begin
    if (rst_n) begin
      idle_plan : assert (u_sequencer.run || u_sequencer.nxt == '0);
      cur_plan : assert (!decoding || plan_consistent(u_sequencer.cur));
      cur_slot : assert (!u_sequencer.run || u_sequencer.cur.slot < (u_sequencer.cur.output_pass ? 5'd16 : 5'd18));
      nxt_slot : assert (!u_sequencer.nxt.valid || u_sequencer.nxt.slot < (u_sequencer.nxt.output_pass ? 5'd16 : 5'd18));
      nxt_plan : assert (!(u_sequencer.nxt.valid && !u_sequencer.nxt.output_pass) || plan_consistent(u_sequencer.nxt));
      nxt_late : assert (!u_sequencer.nxt.valid || position > PLANNED);
      nxt_next : assert (!(u_sequencer.nxt.valid && !u_sequencer.nxt.output_pass && u_sequencer.nxt.iter != 5'd1)
        || (decoding && (u_sequencer.nxt.first ? u_sequencer.cur.last && u_sequencer.cur.iter + 5'd1 == u_sequencer.nxt.iter
                                                : !u_sequencer.cur.last && u_sequencer.cur.iter == u_sequencer.nxt.iter)));
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar i = 0; i < 2; i++) begin : g_port
      always_comb begin
        if (rst_n) begin
          rows_loaded : assert (!u_sequencer.run || u_sequencer.slot_row[h][i] == rows_of(1'(h), 3'(u_sequencer.cur.slot % 5'd6))[2*i +: 2]);
        end
      end
    end
  end

`ifdef FRESH_COPIES
  // A codeword starts when its first slot of iteration 1 is loaded. The followed words
  // stop counting as written a cycle later, after the bank read of the last column before.
  logic codeword_start;
  logic codeword_started;

  assign codeword_start = rst_n && !u_sequencer.kill
    && ((u_sequencer.start && u_sequencer.fresh.valid && !u_sequencer.fresh.output_pass && u_sequencer.fresh.first)
        || (u_sequencer.go && u_sequencer.closing && u_sequencer.nxt.valid && !u_sequencer.nxt.output_pass
            && u_sequencer.nxt.first && u_sequencer.nxt.iter == 5'd1));

  always_ff @(posedge clk) begin
    codeword_started <= codeword_start;
  end

  // the plans of output-only passes and of the codeword boundary
  always_comb begin
    if (rst_n) begin
      cur_output_plan : assert (!(u_sequencer.run && u_sequencer.cur.output_pass) || !u_sequencer.cur.first);
      nxt_output_plan : assert (!(u_sequencer.nxt.valid && u_sequencer.nxt.output_pass) || !u_sequencer.nxt.first);
      // a codeword follows only the last iteration of the one before, so no kill falls in its
      // first iteration
      nxt_codeword_plan : assert (!(u_sequencer.nxt.valid && !u_sequencer.nxt.output_pass && u_sequencer.nxt.first
        && u_sequencer.nxt.iter == 5'd1
        && decoding) || (u_sequencer.cur.last && u_sequencer.cur.last_iter));
      issue_verdict_plan : assert (!(u_sequencer.iss.iter_end && decoding && u_sequencer.cur.iter == 5'd1)
        || u_sequencer.verdict_last);
      // only a last iteration can be iteration 0, reached with LIMIT 0 after iteration 31
      iter_plan : assert (!(decoding && !u_sequencer.cur.last_iter)
        || (u_sequencer.cur.iter != 5'd0 && (u_sequencer.limit_reg == 5'd0 || u_sequencer.cur.iter < u_sequencer.limit_reg)));
      nxt_iter_plan : assert (!(u_sequencer.nxt.valid && !u_sequencer.nxt.output_pass && !u_sequencer.nxt.last_iter)
        || (u_sequencer.nxt.iter != 5'd0 && (u_sequencer.limit_reg == 5'd0 || u_sequencer.nxt.iter < u_sequencer.limit_reg)));
      run_plan : assert (!u_sequencer.run || u_sequencer.cur.valid);
    end
  end

  for (genvar s = 1; s <= 14; s++) begin : g_verdict
    always_comb begin
      if (rst_n) begin
        stage_verdict_plan : assert (!(u_sequencer.stage[s].iter_end && decoding && u_sequencer.cur.iter == 5'd1)
          || u_sequencer.verdict_last);
      end
    end
  end
`endif

  for (genvar b = 0; b < 4; b++) begin : g_bank
    check_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .read_valid(bank_valid[b]),
      .read_old(bank_old[b]),
      .read_addr(bank_addr[6*b +: 6]),
      .build_sel(build_sel),
      .kill(kill),
      .old_copy(),
      .merge_valid(merge_valid[b]),
      .merge_first(merge_first),
      .merge_slot(merge_slot),
      .merge_dev(merge_dev[b]),
      .merge_syn(merge_syn[b]),
      .syndrome_nonzero()
    );

    // the slot's column on the tracked check of this bank
    logic [6:0] hit_position;
    logic       pending;
    logic       held;

    always_comb begin
      hit_position = '0;
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < 2; i++) begin
          if (u_sequencer.slot_row[h][i] == 2'(b)) begin
            hit_position = {COLUMN_UNITS == 1 ? 1'(h) : 1'b0, tracked - u_sequencer.slot_shift[h][i]};
          end
        end
      end
    end

`ifdef FRESH_COPIES
    // The bank's columns are the sequencer's. A column that does not decode builds into
    // the sequencer's copy while no codeword decodes, or into the other copy during the
    // first iteration of the codeword after it.
    function automatic logic aside(input logic column_sel);
      return column_sel == u_sequencer.sel ? !decoding : decoding && u_sequencer.cur.iter == 5'd1;
    endfunction

    for (genvar s = 1; s <= 13; s++) begin : g_stage
      always_comb begin
        if (rst_n) begin
          stage_aligned : assert (!u_bank.valid[s] || u_sequencer.stage[s].live);
          aside_aligned : assert (!u_bank.valid[s] || u_sequencer.stage[s].decode || aside(u_bank.sel[s]));
        end
      end
    end

    always_comb begin
      if (rst_n) begin
        wb_aligned : assert (!u_bank.wb_valid || u_sequencer.stage[14].live);
        wb_aside_aligned : assert (!u_bank.wb_valid || u_sequencer.stage[14].decode || aside(u_bank.wb_sel));
      end
    end

    // A write-back is decoded when its column decodes and is not killed. Any other write
    // to the followed word, such as one of an output-only pass or of the kill cycle, clears
    // the word's flag.
    logic       decoded_wb;
    logic [1:0] macro_write;
    logic [1:0] fresh;

    assign decoded_wb = u_bank.wb_valid && u_sequencer.stage[14].decode && !kill;
    assign macro_write = {u_bank.g_copy[1].u_sram.write_valid, u_bank.g_copy[0].u_sram.write_valid};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fresh <= '0;
      end else begin
        for (int m = 0; m < 2; m++) begin
          if (codeword_started) begin
            fresh[m] <= 1'b0;
          end else if (macro_write[m] && u_bank.wb_addr == tracked) begin
            fresh[m] <= decoded_wb;
          end
        end
      end
    end

    // the tracked check pending for a decoding column
    always_comb begin
      pending = (bank_valid[b] && u_sequencer.iss.decode && bank_addr[6*b +: 6] == tracked && build_sel == u_sequencer.sel)
        || (decoded_wb && u_bank.wb_addr == tracked && u_bank.wb_sel == u_sequencer.sel);
      for (int s = 1; s <= 13; s++) begin
        pending = pending || (u_bank.valid[s] && u_sequencer.stage[s].decode && u_bank.addr[s] == tracked
          && u_bank.sel[s] == u_sequencer.sel);
      end
      held = fresh[u_sequencer.sel] || pending;
    end

    // a kill ends the codeword, so the speculative columns it drops need not be written
    always_comb begin
      if (rst_n) begin
        old_held : assert (!(decoding && !kill && u_sequencer.cur.iter != 5'd1) || fresh[!u_sequencer.sel]);
        first_held : assert (!(decoding && !kill && u_sequencer.cur.first && position > hit_position) || held);
        second_held : assert (!(decoding && !kill && second_slot) || held);
        // the first slot's last column writes 15 cycles after it issues
        second_written : assert (!(decoding && !kill && second_slot && position >= 7'd16) || fresh[u_sequencer.sel]);
        later_written : assert (!(decoding && !kill && !u_sequencer.cur.first && !second_slot) || fresh[u_sequencer.sel]);
      end
    end

    // source of the carried copy, a fresh word or a decoded write-back
    logic        fresh_read1;
    logic        fresh_read2;
    logic        fresh_early1;
    logic        fresh_early2;
    logic [13:3] carried_fresh;

    always_ff @(posedge clk) begin
      fresh_read1 <= fresh[build_sel];
      fresh_read2 <= fresh_read1;
      fresh_early1 <= decoded_wb;
      fresh_early2 <= u_bank.hit[1] ? decoded_wb : fresh_early1;
      if (u_bank.hit[2]) begin
        carried_fresh[3] <= decoded_wb;
      end else if (u_bank.early_hit2) begin
        carried_fresh[3] <= fresh_early2;
      end else begin
        carried_fresh[3] <= fresh_read2;
      end
      for (int s = 4; s <= 13; s++) begin
        carried_fresh[s] <= u_bank.hit[s-1] ? decoded_wb : carried_fresh[s-1];
      end
    end

    // every copy that a decoding column reads or merges
    always_comb begin
      if (rst_n) begin
        old_written : assert (!(bank_valid[b] && u_sequencer.iss.decode && bank_old[b] && bank_addr[6*b +: 6] == tracked)
          || fresh[!build_sel]);
        build_written : assert (!(u_bank.valid[13] && u_sequencer.stage[13].decode && !kill && !merge_first
          && u_bank.addr[13] == tracked) || (u_bank.merge_hit ? decoded_wb : carried_fresh[13]));
      end
    end
`else
    // tracked word of each macro written since reset
    logic [1:0] written;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written <= '0;
      end else begin
        for (int m = 0; m < 2; m++) begin
          if (u_bank.wb_valid && !kill && u_bank.wb_sel == 1'(m) && u_bank.wb_addr == tracked) begin
            written[m] <= 1'b1;
          end
        end
      end
    end

    // the tracked check pending for a column
    always_comb begin
      pending = (bank_valid[b] && bank_addr[6*b +: 6] == tracked && build_sel == u_sequencer.sel)
        || (u_bank.wb_valid && u_bank.wb_addr == tracked && u_bank.wb_sel == u_sequencer.sel);
      for (int s = 1; s <= 13; s++) begin
        pending = pending || (u_bank.valid[s] && u_bank.addr[s] == tracked && u_bank.sel[s] == u_sequencer.sel);
      end
      held = written[u_sequencer.sel] || pending;
    end

    always_comb begin
      if (rst_n) begin
        old_held : assert (!(decoding && u_sequencer.cur.iter != 5'd1) || written[!u_sequencer.sel]);
        first_held : assert (!(decoding && u_sequencer.cur.first && position > hit_position) || held);
        second_held : assert (!(decoding && second_slot) || held);
        // the first slot's last column writes 15 cycles after it issues
        second_written : assert (!(decoding && second_slot && position >= 7'd16) || written[u_sequencer.sel]);
        later_written : assert (!(decoding && !u_sequencer.cur.first && !second_slot) || written[u_sequencer.sel]);
      end
    end

    // the carried copy comes from a written word or from a write-back
    logic        clean_read1;
    logic        clean_read2;
    logic [13:3] clean;

    always_ff @(posedge clk) begin
      clean_read1 <= written[build_sel];
      clean_read2 <= clean_read1;
      clean[3] <= u_bank.hit[2] || u_bank.early_hit2 || clean_read2;
      for (int s = 4; s <= 13; s++) begin
        clean[s] <= u_bank.hit[s-1] || clean[s-1];
      end
    end

    always_comb begin
      if (rst_n) begin
        old_written : assert (!(bank_valid[b] && bank_old[b] && bank_addr[6*b +: 6] == tracked) || written[!build_sel]);
        build_written : assert (!(u_bank.valid[13] && !merge_first && !u_bank.merge_hit && u_bank.addr[13] == tracked) || clean[13]);
      end
    end
`endif

    always_comb begin
      if (rst_n) begin
        slot_range : assert (!u_bank.valid[13] || merge_slot < 5'(SLOTS));
      end
    end
  end

endmodule
