module channel_word_pair
  import ldpc_pkg::*;
(
  input  logic                     clk,

  input  logic                     wr_valid,
  input  logic                     wr_sel,
  input  logic [7:0]               wr_addr,
  input  logic [127:0]             wr_data,

  input  logic                     decode_sel,
  input  logic [COLUMN_UNITS-1:0]  fetch_valid,
  input  logic [COLUMN_UNITS*8-1:0] fetch_addr,
  input  logic                     symbol_valid,
  input  logic [3:0]               symbol_pos
);

  logic [COLUMN_UNITS*120-1:0] release_word;
  logic [COLUMN_UNITS*120-1:0] mutant_word;
  logic [COLUMN_UNITS*12-1:0]  release_llr;
  logic [COLUMN_UNITS*12-1:0]  mutant_llr;
  logic                        word_ready;
  logic                        word_covered;

  // release 1.0 and the mutant, each with its own symbol select
  channel_buffer #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_release (
    .clk(clk),
    .wr_valid(wr_valid),
    .wr_sel(wr_sel),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .decode_sel(decode_sel),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .word(release_word)
  );

  channel_buffer_mutant #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_mutant (
    .clk(clk),
    .wr_valid(wr_valid),
    .wr_sel(wr_sel),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .decode_sel(decode_sel),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .word(mutant_word)
  );

  symbol_select #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_release_symbols (
    .clk(clk),
    .issue_valid(symbol_valid),
    .issue_pos(symbol_pos),
    .word(release_word),
    .llr(release_llr)
  );

  symbol_select #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_mutant_symbols (
    .clk(clk),
    .issue_valid(symbol_valid),
    .issue_pos(symbol_pos),
    .word(mutant_word),
    .llr(mutant_llr)
  );

  // monitor, ports connected by name
  word_use_check #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_check (.*);

  // the schedule proved on the sequencer and the loader
  always_comb begin
    assume (word_ready);
  end

  // The two copies stand for one macro pair with the same inputs, so they read the same.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      assume (u_release.read_data[m] == u_mutant.read_data[m]);
    end
  end

  // any start with the two copies equal
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_release.fetched == u_mutant.fetched);
      assume (u_release.fetched_sel == u_mutant.fetched_sel);
      assume (release_word == mutant_word);
      assume (u_release_symbols.load1 == u_mutant_symbols.load1);
      assume (u_release_symbols.pos1 == u_mutant_symbols.pos1);
      assume (u_release_symbols.pos2 == u_mutant_symbols.pos2);
      assume (u_release_symbols.current == u_mutant_symbols.current);
      assume (release_llr == mutant_llr);
    end
  end

  // Invariants for the induction: the copies keep equal controls, the monitor starts clean,
  // and a tracked word still sits on the output of its macro.
  always_comb begin
    if (!first) begin
      same_controls : assert (u_release.fetched == u_mutant.fetched
                              && u_release.fetched_sel == u_mutant.fetched_sel
                              && u_release.fetched == u_check.fetched
                              && u_release.fetched_sel == u_check.fetched_sel
                              && u_release_symbols.load1 == u_mutant_symbols.load1
                              && u_release_symbols.pos1 == u_mutant_symbols.pos1
                              && u_release_symbols.pos2 == u_mutant_symbols.pos2);
    end
    monitor_start : assert (u_check.started == !first
                            && (u_check.started || (u_check.tracked == '0 && u_check.used == '0)));
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      if (u_check.tracked[u] && !u_release.fetched[u]) begin
        word_held : assert (u_release.read_data[u_release.fetched_sel][119:0] == release_word[120*u +: 120]);
      end
    end
    if (u_check.used[1]) begin
      same_current : assert (u_release_symbols.current == u_mutant_symbols.current);
    end
  end

  // the column unit's channel values
  always_comb begin
    same_llr : assert (!word_covered || release_llr == mutant_llr);
  end

endmodule
