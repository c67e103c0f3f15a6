module word_schedule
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

  logic                      wr_valid;
  logic                      wr_sel;
  logic [7:0]                wr_addr;
  logic [127:0]              wr_data;
  logic                      cw_take;
  logic                      cw_release;
  logic                      release_sel;
  logic                      cw_ready;
  logic                      cw_sel;
  logic                      decode_sel;
  logic [COLUMN_UNITS-1:0]   fetch_valid;
  logic                      symbol_valid;
  logic [3:0]                symbol_pos;
  logic [COLUMN_UNITS-1:0]   unit_valid;
  logic                      word_ready;
  logic                      word_covered;

  channel_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .sd_valid(sd_valid),
    .sd_last(sd_last),
    .sd_data(sd_data),
    .sd_ready(),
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
    .fetch_addr(),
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

  word_use_check #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_check (
    .clk(clk),
    .fetch_valid(fetch_valid),
    .decode_sel(decode_sel),
    .wr_valid(wr_valid),
    .wr_sel(wr_sel),
    .symbol_valid(symbol_valid),
    .symbol_pos(symbol_pos),
    .word_ready(word_ready),
    .word_covered(word_covered)
  );

  // The synchronized core reset is low for the first four cycles, the specification's
  // shortest reset, and free afterwards.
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
  end

  always_comb begin
    ready_at_use : assert (word_ready);
    covered_column : assert (!unit_valid[0] || word_covered);
  end

endmodule
