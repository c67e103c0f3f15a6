module channel_word_miter
  import ldpc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     sd_valid,
  input  logic                     sd_last,
  input  logic [95:0]              sd_data,

  input  logic                     fab_req,
  input  logic [4:0]               limit,
  input  logic [10*CIRCULANTS-1:0] table_flat,
  input  logic [3:0]               wb_nonzero,
  input  logic                     space_ok,
  input  logic                     status_sent
);

  logic                        sd_ready;
  logic                        wr_valid;
  logic                        wr_sel;
  logic [7:0]                  wr_addr;
  logic [127:0]                wr_data;
  logic                        cw_take;
  logic                        cw_release;
  logic                        release_sel;
  logic                        cw_ready;
  logic                        cw_sel;
  logic                        decode_sel;
  logic [COLUMN_UNITS-1:0]     fetch_valid;
  logic [COLUMN_UNITS*8-1:0]   fetch_addr;
  logic                        symbol_valid;
  logic [3:0]                  symbol_pos;
  logic [COLUMN_UNITS*120-1:0] release_word;
  logic [COLUMN_UNITS*120-1:0] mutant_word;
  logic [COLUMN_UNITS*12-1:0]  release_llr;
  logic [COLUMN_UNITS*12-1:0]  mutant_llr;
  logic [COLUMN_UNITS-1:0]     unit_valid;

  // shared environment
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

  sequencer #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .fab_req(fab_req),
    .limit(limit),
    .table_flat(table_flat),
    .core_ack(),
    .core_in_use(),
    .cw_ready(cw_ready),
    .cw_sel(cw_sel),
    .cw_take(cw_take),
    .cw_release(cw_release),
    .release_sel(release_sel),
    .decode_sel(decode_sel),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .symbol_valid(symbol_valid),
    .symbol_pos(symbol_pos),
    .bank_valid(),
    .bank_old(),
    .bank_addr(),
    .build_sel(),
    .kill(),
    .port_bank(),
    .merge_first(),
    .merge_slot(),
    .wb_nonzero(wb_nonzero),
    .store_live(),
    .store_col(),
    .store_t(),
    .store_pops(),
    .unit_valid(unit_valid),
    .unit_first_iter(),
    .unit_slot(),
    .unit_h0(),
    .unit_h1(),
    .space_ok(space_ok),
    .status_sent(status_sent),
    .slot_start(),
    .status_valid(),
    .status()
  );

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

  // The two copies stand for one macro pair with the same inputs, so they read the same.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      assume (u_release.read_data[m] == u_mutant.read_data[m]);
    end
  end

  // Power-up: every register of the two copies holds the same value, and the synchronized
  // core reset is low for the first four cycles, the specification's shortest reset.
  logic [2:0] powerup = '0;

  always_ff @(posedge clk) begin
    if (powerup != 3'd4) begin
      powerup <= powerup + 3'd1;
    end
  end

  always_comb begin
    if (powerup != 3'd4) begin
      assume (!rst_n);
    end
    if (powerup == 3'd0) begin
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

  // From a start of zeros the column unit sees the same channel values in every cycle. From
  // any start it sees the same values in every cycle in which it takes a column.
  always_comb begin
`ifdef EVERY_CYCLE
    same_llr : assert (release_llr == mutant_llr);
`else
    same_llr : assert (!unit_valid || release_llr == mutant_llr);
`endif
  end

endmodule
