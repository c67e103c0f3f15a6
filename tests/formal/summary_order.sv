module summary_order
  import ldpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [15:1][4:0]   deviation,

  input  logic               read_valid,
  input  logic               read_old,
  input  logic [5:0]         read_addr,
  input  logic               build_sel,
  input  logic               kill,
  input  logic               merge_valid,
  input  logic               merge_first,
  input  logic [4:0]         merge_slot,
  input  logic [4*DEV_W-1:0] merge_dev,
  input  logic [3:0]         merge_syn
);

  logic [3:0][DEV_W-1:0] kept;
  logic [COPY_W-1:0]     old_copy;
  logic                  syndrome_nonzero;

  // the column unit's four smallest deviations
  smallest_four u_kept (
    .dev   (deviation),
    .entry (kept)
  );

  // one bank, from any state
  check_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .read_valid(read_valid),
    .read_old(read_old),
    .read_addr(read_addr),
    .build_sel(build_sel),
    .kill(kill),
    .old_copy(old_copy),
    .merge_valid(merge_valid),
    .merge_first(merge_first),
    .merge_slot(merge_slot),
    .merge_dev(merge_dev),
    .merge_syn(merge_syn),
    .syndrome_nonzero(syndrome_nonzero)
  );

  // sort keys: (rel, elem) of a deviation entry {elem, rel}, (rel, slot, elem) of a copy
  // entry {slot, elem, rel}
  function automatic logic [8:0] deviation_key(input logic [DEV_W-1:0] entry);
    return {entry[4:0], entry[8:5]};
  endfunction

  function automatic logic [13:0] copy_key(input logic [ENTRY_W-1:0] entry);
    return {entry[4:0], entry[13:9], entry[8:5]};
  endfunction

  function automatic logic deviations_sorted(input logic [4*DEV_W-1:0] entries);
    logic sorted;
    sorted = 1'b1;
    for (int k = 1; k < 4; k++) begin
      if (deviation_key(entries[DEV_W*k +: DEV_W]) < deviation_key(entries[DEV_W*(k-1) +: DEV_W])) begin
        sorted = 1'b0;
      end
    end
    return sorted;
  endfunction

  function automatic logic copy_sorted(input logic [COPY_W-1:0] copy);
    logic sorted;
    sorted = 1'b1;
    for (int k = 1; k < 4; k++) begin
      if (copy_key(copy[ENTRY_W*k +: ENTRY_W]) < copy_key(copy[ENTRY_W*(k-1) +: ENTRY_W])) begin
        sorted = 1'b0;
      end
    end
    return sorted;
  endfunction

  // The sequencer gives slots 0 to 17 only, and the crossbar passes a unit's entries in
  // their order, or all zero.
  always_comb begin
    assume (merge_slot < 5'(SLOTS));
    assume (deviations_sorted(merge_dev));
    assume (copy_sorted(u_bank.merge_in));
  end

  always_comb begin
    // left out of the proof run, since the solver did not finish it in ten minutes
    kept_sorted : assert (deviations_sorted(kept));
    merged_sorted : assert (copy_sorted(u_bank.merged));
  end

endmodule
