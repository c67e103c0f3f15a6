module old_route
  import ldpc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             fab_req,
  input  logic [4:0]                       limit,
  input  logic [10*CIRCULANTS-1:0]         table_flat,
  input  logic                             cw_ready,
  input  logic                             cw_sel,
  input  logic [3:0]                       wb_nonzero,
  input  logic                             space_ok,
  input  logic                             status_sent,

  input  logic [BLOCK_ROWS-1:0][COPY_W-1:0] old_copy
);

  logic [COLUMN_UNITS*4-1:0]           unit_tag;
  logic [COLUMN_UNITS-1:0][COPY_W-1:0] unit_old0;
  logic [COLUMN_UNITS-1:0][COPY_W-1:0] unit_old1;

`include "sequencer_harness.svh"

  check_crossbar #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .port_bank(port_bank),
    .bank_old(old_copy),
    .unit_old0(unit_old0),
    .unit_old1(unit_old1),
    .unit_tag(unit_tag),
    .unit_valid('0),
    .unit_tag_out('0),
    .unit_dev0('0),
    .unit_syn0('0),
    .unit_dev1('0),
    .unit_syn1('0),
    .merge_valid(),
    .merge_dev(),
    .merge_syn()
  );

  // bank reads with the old copy, three cycles back, and the copies of the cycle before
  logic [3:0]             old_read_1;
  logic [3:0]             old_read_2;
  logic [3:0]             old_read_3;
  logic [3:0][COPY_W-1:0] old_copy_1;

  always_ff @(posedge clk) begin
    old_read_1 <= bank_valid & bank_old;
    old_read_2 <= old_read_1;
    old_read_3 <= old_read_2;
    old_copy_1 <= old_copy;
  end

  // a later iteration's column takes the old copies of its two banks' reads
  for (genvar u = 0; u < COLUMN_UNITS; u++) begin : g_unit
    always_comb begin
      if (rst_n) begin
        old_routed : assert (!(unit_valid[u] && !unit_first_iter)
          || (old_read_3[unit_tag[4*u +: 2]] && old_read_3[unit_tag[4*u+2 +: 2]]
              && unit_old0[u] == old_copy_1[unit_tag[4*u +: 2]]
              && unit_old1[u] == old_copy_1[unit_tag[4*u+2 +: 2]]));
      end
    end
  end

endmodule
