module entry_route
  import ldpc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [COLUMN_UNITS-1:0]              in_valid,
  input  logic [COLUMN_UNITS*4-1:0]            in_tag,
  input  logic                                 first_iter,
  input  logic [4:0]                           slot,
  input  logic [COLUMN_UNITS*4-1:0]            h0,
  input  logic [COLUMN_UNITS*4-1:0]            h1,
  input  logic [COLUMN_UNITS*4-1:0]            z_old,
  input  logic [COLUMN_UNITS*12-1:0]           llr,
  input  logic [COLUMN_UNITS-1:0][COPY_W-1:0]  old0,
  input  logic [COLUMN_UNITS-1:0][COPY_W-1:0]  old1,
  input  logic [COLUMN_UNITS*4-1:0]            port_bank,
  input  logic [BLOCK_ROWS-1:0][COPY_W-1:0]    bank_old
);

  logic [COLUMN_UNITS-1:0]              out_valid;
  logic [COLUMN_UNITS*4-1:0]            out_tag;
  logic [COLUMN_UNITS-1:0][4*DEV_W-1:0] dev0;
  logic [COLUMN_UNITS-1:0][3:0]         syn0;
  logic [COLUMN_UNITS-1:0][4*DEV_W-1:0] dev1;
  logic [COLUMN_UNITS-1:0][3:0]         syn1;
  logic [3:0][4*DEV_W-1:0]              merge_dev;

  for (genvar u = 0; u < COLUMN_UNITS; u++) begin : g_unit
    column_unit #(
      .TAG_W(4)
    ) u_column (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(in_valid[u]),
      .in_tag(in_tag[4*u +: 4]),
      .first_iter(first_iter),
      .slot(slot),
      .h0(h0[4*u +: 4]),
      .h1(h1[4*u +: 4]),
      .z_old(z_old[4*u +: 4]),
      .llr(llr[12*u +: 12]),
      .old0(old0[u]),
      .old1(old1[u]),
      .out_valid(out_valid[u]),
      .out_tag(out_tag[4*u +: 4]),
      .z_new(),
      .dev0(dev0[u]),
      .syn0(syn0[u]),
      .dev1(dev1[u]),
      .syn1(syn1[u])
    );
  end

  check_crossbar #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .port_bank(port_bank),
    .bank_old(bank_old),
    .unit_old0(),
    .unit_old1(),
    .unit_tag(),
    .unit_valid(out_valid),
    .unit_tag_out(out_tag),
    .unit_dev0(dev0),
    .unit_syn0(syn0),
    .unit_dev1(dev1),
    .unit_syn1(syn1),
    .merge_valid(),
    .merge_dev(merge_dev),
    .merge_syn()
  );

  function automatic logic deviations_sorted(input logic [4*DEV_W-1:0] entries);
    logic sorted;
    sorted = 1'b1;
    for (int k = 1; k < 4; k++) begin
      if ({entries[DEV_W*k +: 5], entries[DEV_W*k+5 +: 4]} < {entries[DEV_W*(k-1) +: 5], entries[DEV_W*(k-1)+5 +: 4]}) begin
        sorted = 1'b0;
      end
    end
    return sorted;
  endfunction

  // the delay of the unit's results and the crossbar's register, from any start
  logic [2:0] cycles = '0;

  always_ff @(posedge clk) begin
    if (cycles != 3'd6) begin
      cycles <= cycles + 3'd1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_comb begin
      if (cycles == 3'd6) begin
        merge_sorted : assert (deviations_sorted(merge_dev[b]));
      end
    end
  end

endmodule
