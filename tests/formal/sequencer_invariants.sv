module sequencer_invariants
  import ldpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      fab_req,
  input  logic [4:0]                limit,
  input  logic [10*CIRCULANTS-1:0]  table_flat,
  input  logic                      cw_ready,
  input  logic                      cw_sel,

  input  logic [3:0]                merge_valid,
  input  logic [3:0][4*DEV_W-1:0]   merge_dev,
  input  logic [3:0][3:0]           merge_syn,

  input  logic [3:0]                free_nonzero,
  input  logic                      space_ok,
  input  logic                      status_sent
);

  logic [3:0] wb_nonzero;

`include "sequencer_harness.svh"

`ifdef DECODE_FLAG
  // the four banks, with abstract macros and any entries from the column unit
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
      .syndrome_nonzero(wb_nonzero[b])
    );
  end
`else
  // Any write-back syndromes and status beats, except that a status beat is sent only while
  // the sequencer holds one, as the output formatter ensures.
  assign wb_nonzero = free_nonzero;

  always_comb begin
    assume (!status_sent || u_sequencer.statuses_held != 2'd0);
  end
`endif

  // A bank reports a nonzero syndrome only for the write-back of a column that the verdict
  // stage marks as decoded. The sequencer is busy without in_use only in the cycle of a take.
  // With two units the second half of a slot is never entered.
  always_comb begin
`ifdef DECODE_FLAG
    invariant : assert (wb_nonzero == 4'd0 || u_sequencer.stage[14].decode);
`elsif ONE_HALF
    invariant : assert (COLUMN_UNITS == 1 || !u_sequencer.half);
`else
    invariant : assert (!u_sequencer.busy || u_sequencer.in_use || u_sequencer.cw_take);
`endif
  end

endmodule
