module crossbar_miter
  import ldpc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 fab_req,
  input  logic [4:0]                           limit,
  input  logic [10*CIRCULANTS-1:0]             table_flat,
  input  logic                                 cw_ready,
  input  logic                                 cw_sel,
  input  logic [3:0]                           wb_nonzero,
  input  logic                                 space_ok,
  input  logic                                 status_sent,

  input  logic [BLOCK_ROWS-1:0][COPY_W-1:0]    old_copy,
  input  logic [COLUMN_UNITS-1:0][4*DEV_W-1:0] unit_dev0,
  input  logic [COLUMN_UNITS-1:0][3:0]         unit_syn0,
  input  logic [COLUMN_UNITS-1:0][4*DEV_W-1:0] unit_dev1,
  input  logic [COLUMN_UNITS-1:0][3:0]         unit_syn1,
  input  logic [COLUMN_UNITS*4-1:0]            z_old,
  input  logic [COLUMN_UNITS*12-1:0]           llr
);

  localparam int TAG_W = 4;

  logic [COLUMN_UNITS*TAG_W-1:0]   unit_tag;
  logic [COLUMN_UNITS-1:0]         out_valid;
  logic [COLUMN_UNITS*TAG_W-1:0]   out_tag;

  logic [3:0]                      merge_valid;
  logic [3:0][4*DEV_W-1:0]         merge_dev;
  logic [3:0][3:0]                 merge_syn;
  logic [3:0]                      mutant_merge_valid;
  logic [3:0][4*DEV_W-1:0]         mutant_merge_dev;
  logic [3:0][3:0]                 mutant_merge_syn;

  // the port routes as the sequencer issues them
`include "sequencer_harness.svh"

  // The column units carry the valid flag and the route. Their entries and syndrome terms
  // are left free, so the datapath drops out of the proof.
  for (genvar u = 0; u < COLUMN_UNITS; u++) begin : g_unit
    column_unit #(
      .TAG_W(TAG_W)
    ) u_column (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(unit_valid[u]),
      .in_tag(unit_tag[TAG_W*u +: TAG_W]),
      .first_iter(unit_first_iter),
      .slot(unit_slot),
      .h0(unit_h0[4*u +: 4]),
      .h1(unit_h1[4*u +: 4]),
      .z_old(z_old[4*u +: 4]),
      .llr(llr[12*u +: 12]),
      .old0('0),
      .old1('0),
      .out_valid(out_valid[u]),
      .out_tag(out_tag[TAG_W*u +: TAG_W]),
      .z_new(),
      .dev0(),
      .syn0(),
      .dev1(),
      .syn1()
    );
  end

  // release 1.0 and the mutant on the same routes and entries
  check_crossbar #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .port_bank(port_bank),
    .bank_old(old_copy),
    .unit_old0(),
    .unit_old1(),
    .unit_tag(unit_tag),
    .unit_valid(out_valid),
    .unit_tag_out(out_tag),
    .unit_dev0(unit_dev0),
    .unit_syn0(unit_syn0),
    .unit_dev1(unit_dev1),
    .unit_syn1(unit_syn1),
    .merge_valid(merge_valid),
    .merge_dev(merge_dev),
    .merge_syn(merge_syn)
  );

  check_crossbar_mutant #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .port_bank(port_bank),
    .bank_old(old_copy),
    .unit_old0(),
    .unit_old1(),
    .unit_tag(),
    .unit_valid(out_valid),
    .unit_tag_out(out_tag),
    .unit_dev0(unit_dev0),
    .unit_syn0(unit_syn0),
    .unit_dev1(unit_dev1),
    .unit_syn1(unit_syn1),
    .merge_valid(mutant_merge_valid),
    .merge_dev(mutant_merge_dev),
    .merge_syn(mutant_merge_syn)
  );

  // bank 3, for its merge cycles
  check_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .read_valid(bank_valid[3]),
    .read_old(bank_old[3]),
    .read_addr(bank_addr[18 +: 6]),
    .build_sel(build_sel),
    .kill(kill),
    .old_copy(),
    .merge_valid(merge_valid[3]),
    .merge_first(merge_first),
    .merge_slot(merge_slot),
    .merge_dev(merge_dev[3]),
    .merge_syn(merge_syn[3]),
    .syndrome_nonzero()
  );

  // A bank uses its entries and syndrome term only in its merge cycle, since the merged copy
  // of any other cycle is never written or forwarded. Only bank 3's term, or its entries,
  // are compared that way, and every other output in every cycle.
  always_comb begin
`ifdef MERGE_CYCLE
    same_merge : assert (merge_valid == mutant_merge_valid && merge_dev == mutant_merge_dev
                         && merge_syn[2:0] == mutant_merge_syn[2:0]
                         && (!u_bank.valid[13] || merge_syn[3] == mutant_merge_syn[3]));
`elsif MERGE_CYCLE_ENTRIES
    same_merge : assert (merge_valid == mutant_merge_valid && merge_syn == mutant_merge_syn
                         && merge_dev[2:0] == mutant_merge_dev[2:0]
                         && (!u_bank.valid[13] || merge_dev[3] == mutant_merge_dev[3]));
`else
    same_merge : assert (merge_valid == mutant_merge_valid && merge_dev == mutant_merge_dev
                         && merge_syn == mutant_merge_syn);
`endif
  end

endmodule
