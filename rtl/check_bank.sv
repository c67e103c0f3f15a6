module check_bank
  import ldpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               read_valid,
  input  logic               read_old,
  input  logic [5:0]         read_addr,
  input  logic               build_sel,
  input  logic               kill,

  output logic [COPY_W-1:0]  old_copy,

  input  logic               merge_valid,
  input  logic               merge_first,
  input  logic [4:0]         merge_slot,
  input  logic [4*DEV_W-1:0] merge_dev,
  input  logic [3:0]         merge_syn,

  output logic               syndrome_nonzero
);

  localparam int LAST = 13;

  logic [1:0][COPY_W-1:0] macro_data;
  logic [1:0][COPY_W-1:0] read_word;

  logic [LAST:1]          valid;
  logic [LAST:1][5:0]     addr;
  logic [LAST:1]          sel;
  logic [LAST:1]          old_used;
  logic [LAST:3][COPY_W-1:0] carried;

  logic                   early_hit1;
  logic                   early_hit2;
  logic [COPY_W-1:0]      early_data1;
  logic [COPY_W-1:0]      early_data2;

  logic                   wb_valid;
  logic [5:0]             wb_addr;
  logic                   wb_sel;
  logic [COPY_W-1:0]      wb_data;

  logic [LAST:0]          hit;
  logic [3:0][ENTRY_W-1:0] added;
  logic                   merge_hit;
  logic [15:0]            ahead_carried;
  logic [15:0]            ahead_written;
  logic [15:0]            ahead;
  logic [COPY_W-1:0]      merge_in;
  logic [COPY_W-1:0]      merged;
  logic                   stale_old;

  // both copies of one check, copy k in macro k
  for (genvar m = 0; m < 2; m++) begin : g_copy
    sram_64x64_1r1w u_sram (
      .clk(clk),
      .read_valid(read_valid),
      .read_addr(read_addr),
      .read_data(macro_data[m]),
      .write_valid(wb_valid && !kill && wb_sel == 1'(m)),
      .write_addr(wb_addr),
      .write_data(wb_data)
    );
  end

  always_ff @(posedge clk) begin
    read_word <= macro_data;
  end

  // write-back forwarding, one compare per stage
  always_comb begin
    hit[0] = wb_valid && wb_addr == read_addr && wb_sel == build_sel;
    for (int s = 1; s <= LAST; s++) begin
      hit[s] = wb_valid && wb_addr == addr[s] && wb_sel == sel[s];
    end
  end

  // column control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (kill) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    addr <= {addr[LAST-1:1], read_addr};
    sel <= {sel[LAST-1:1], build_sel};
    old_used <= {old_used[LAST-1:1], read_old};
  end

  // A write in the read's own cycle or in the next one is missed by the registered read
  // word, so its data is held beside the column until the word arrives.
  always_ff @(posedge clk) begin
    early_hit1 <= hit[0];
    early_data1 <= wb_data;
    early_hit2 <= early_hit1 || hit[1];
    early_data2 <= hit[1] ? wb_data : early_data1;
  end

  // copy being built
  always_ff @(posedge clk) begin
    if (hit[2]) begin
      carried[3] <= wb_data;
    end else if (early_hit2) begin
      carried[3] <= early_data2;
    end else begin
      carried[3] <= read_word[sel[2]];
    end
    for (int s = 4; s <= LAST; s++) begin
      carried[s] <= hit[s-1] ? wb_data : carried[s-1];
    end
  end

  // last complete copy
  assign old_copy = read_word[!sel[2]];

  // Merge, with the write-back of the column just ahead taken directly. That match is
  // known a cycle early from the two stages, and both candidate copies are compared with
  // the new entries, to keep the one-cycle merge loop short.
  always_ff @(posedge clk) begin
    merge_hit <= valid[LAST] && !kill && addr[LAST] == addr[LAST-1] && sel[LAST] == sel[LAST-1];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      added[i] = {merge_slot, merge_dev[DEV_W*i +: DEV_W]};
    end
    ahead_carried = sorts_ahead(carried[LAST], added);
    ahead_written = sorts_ahead(wb_data, added);
    if (merge_first) begin
      merge_in = EMPTY_COPY;
      ahead = '0;
    end else if (merge_hit) begin
      merge_in = wb_data;
      ahead = ahead_written;
    end else begin
      merge_in = carried[LAST];
      ahead = ahead_carried;
    end
    merged = merge_copy(merge_in, added, ahead, merge_syn);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= valid[LAST] && !kill;
    end
  end

  always_ff @(posedge clk) begin
    wb_addr <= addr[LAST];
    wb_sel <= sel[LAST];
    wb_data <= merged;
  end

  assign syndrome_nonzero = wb_valid && wb_data[59:56] != 4'd0;

  // sort key (rel, slot, elem) of an entry {slot, elem, rel}
  function automatic logic [ENTRY_W-1:0] entry_key(input logic [ENTRY_W-1:0] entry);
    return {entry[4:0], entry[13:9], entry[8:5]};
  endfunction

  // bit 4i + j: entry i of the copy sorts ahead of new entry j
  function automatic logic [15:0] sorts_ahead(
    input logic [COPY_W-1:0]              copy,
    input logic [3:0][ENTRY_W-1:0]        entries
  );
    logic [15:0] result;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        result[4*i+j] = entry_key(copy[ENTRY_W*i +: ENTRY_W]) < entry_key(entries[j]);
      end
    end
    return result;
  endfunction

  // Four smallest of the copy's four entries and the column's four, both lists sorted.
  // Keys never tie across the lists because the copy holds no entry of this slot.
  function automatic logic [COPY_W-1:0] merge_copy(
    input logic [COPY_W-1:0]       copy,
    input logic [3:0][ENTRY_W-1:0] entries,
    input logic [15:0]             order,
    input logic [3:0]              syn
  );
    logic [3:0][ENTRY_W-1:0] kept;
    logic [3:0][ENTRY_W-1:0] result;
    logic                    take;
    for (int i = 0; i < 4; i++) begin
      kept[i] = copy[ENTRY_W*i +: ENTRY_W];
    end

    // ranks from the pairwise compares
    for (int k = 0; k < 4; k++) begin
      result[k] = '0;
      for (int i = 0; i <= k; i++) begin
        take = order[4*i+k-i];
        if (k > i) begin
          take = take && !order[4*i+k-i-1];
        end
        result[k] = result[k] | (kept[i] & {ENTRY_W{take}});
      end
      for (int j = 0; j <= k; j++) begin
        take = !order[4*(k-j)+j];
        if (k > j) begin
          take = take && order[4*(k-j-1)+j];
        end
        result[k] = result[k] | (entries[j] & {ENTRY_W{take}});
      end
    end
    return {4'd0, copy[59:56] ^ syn, result[3], result[2], result[1], result[0]};
  endfunction

  // no last complete copy is written after a column has read it
  always_comb begin
    stale_old = wb_valid && read_valid && read_old && wb_addr == read_addr && wb_sel != build_sel;
    for (int s = 1; s <= LAST; s++) begin
      stale_old = stale_old || (wb_valid && valid[s] && old_used[s] && wb_addr == addr[s] && wb_sel != sel[s]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !stale_old);

  // the registered read word holds at most one missed write
  assert property (@(posedge clk) disable iff (!rst_n) !(valid[1] && early_hit1 && hit[1]));

  // the early match is the write-back match
  assert property (@(posedge clk) disable iff (!rst_n) merge_hit == hit[LAST]);

  // a column's entries arrive in its merge cycle
  assert property (@(posedge clk) disable iff (!rst_n) !valid[LAST] || merge_valid);

endmodule
