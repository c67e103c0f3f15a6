module word_schedule_dual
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
  logic                      cw_ready;
  logic                      cw_sel;
  logic                      fetch_alone;
  logic                      word_captured;

`include "sequencer_harness.svh"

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

  // monitor, ports connected by name
  word_capture_check #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_check (.*);

  always_comb begin
    alone_at_fetch : assert (fetch_alone);
    captured_at_use : assert (word_captured);
  end

endmodule
