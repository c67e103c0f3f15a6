module symbol_hold
  import ldpc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        fab_req,
  input  logic [4:0]                  limit,
  input  logic [10*CIRCULANTS-1:0]    table_flat,
  input  logic                        cw_ready,
  input  logic                        cw_sel,

  input  logic [3:0]                  free_nonzero,
  input  logic                        space_ok,
  input  logic                        status_sent,

  input  logic [COLUMN_UNITS*120-1:0] word
);

  logic [3:0] wb_nonzero;

`include "sequencer_harness.svh"

  // any write-back syndromes and channel words, and a status beat only while one is held
  assign wb_nonzero = free_nonzero;

  always_comb begin
    assume (!status_sent || u_sequencer.statuses_held != 2'd0);
  end

  logic [COLUMN_UNITS*12-1:0] llr;
  logic [COLUMN_UNITS*12-1:0] llr_mutant;

  symbol_select #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_symbols (
    .clk(clk),
    .issue_valid(symbol_valid),
    .issue_pos(symbol_pos),
    .word(word),
    .llr(llr)
  );

  symbol_select_mutant #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_mutant (
    .clk(clk),
    .issue_valid(symbol_valid),
    .issue_pos(symbol_pos),
    .word(word),
    .llr(llr_mutant)
  );

  // a unit takes its symbol in the cycle that unit_valid marks a decoding column
  logic [COLUMN_UNITS-1:0] differs;

  always_comb begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      differs[u] = unit_valid[u] && llr[12*u +: 12] != llr_mutant[12*u +: 12];
    end
    same_llr : assert (differs == '0);
  end

endmodule
