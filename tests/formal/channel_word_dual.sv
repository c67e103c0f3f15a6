module channel_word_dual
  import ldpc_pkg::*;
(
  input  logic                      clk,

  input  logic                      wr_valid,
  input  logic                      wr_sel,
  input  logic [7:0]                wr_addr,
  input  logic [127:0]              wr_data,

  input  logic                      decode_sel,
  input  logic [COLUMN_UNITS-1:0]   fetch_valid,
  input  logic [COLUMN_UNITS*8-1:0] fetch_addr,
  input  logic                      symbol_valid,
  input  logic [3:0]                symbol_pos
);

  logic [COLUMN_UNITS*120-1:0] word;
  logic [COLUMN_UNITS*12-1:0]  llr;

  channel_buffer #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_buffer (
    .clk(clk),
    .wr_valid(wr_valid),
    .wr_sel(wr_sel),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .decode_sel(decode_sel),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .word(word)
  );

  symbol_select #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_symbols (
    .clk(clk),
    .issue_valid(symbol_valid),
    .issue_pos(symbol_pos),
    .word(word),
    .llr(llr)
  );

  // The schedule proved on the sequencer and the loader. The release task holds without it,
  // and the faults are shown under it.
  logic fetch_alone;
  logic word_captured;

  word_capture_check #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_check (.*);

  always_comb begin
    on_schedule : assume (fetch_alone && word_captured);
  end

  // One word of one macro, at an address the solver chooses, is modelled as a memory. The
  // macro model returns any value for every other read, and for a read that shares the
  // single port with another access. The watched place is held in registers without a
  // start value, because read_slang drops the anyconst attribute.
  logic       watch_sel;
  logic [7:0] watch_addr;

  always_ff @(posedge clk) begin
    watch_sel <= watch_sel;
    watch_addr <= watch_addr;
  end

  logic [119:0]            watch_data;
  logic [COLUMN_UNITS-1:0] lone;
  logic [COLUMN_UNITS-1:0] watched;
  logic                    read_watched = 1'b0;
  logic [119:0]            read_value;

  always_comb begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      lone[u] = fetch_valid[u] && !(wr_valid && wr_sel == decode_sel);
      for (int v = 0; v < COLUMN_UNITS; v++) begin
        if (v != u && fetch_valid[v]) begin
          lone[u] = 1'b0;
        end
      end
      watched[u] = lone[u] && decode_sel == watch_sel && fetch_addr[8*u +: 8] == watch_addr;
    end
  end

  always_ff @(posedge clk) begin
    read_watched <= |watched;
    read_value <= watch_data;
    if (wr_valid && wr_sel == watch_sel && wr_addr == watch_addr) begin
      watch_data <= wr_data[119:0];
    end
  end

  always_comb begin
    if (read_watched) begin
      assume (u_buffer.read_data[watch_sel][119:0] == read_value);
    end
  end

  // Reference: the word of each unit's latest fetch, taken in the cycle of a use, the same
  // word once symbol_select holds it, and its symbol at the position issued three cycles
  // earlier. A word is known only when it was read alone from the watched place.
  logic [COLUMN_UNITS-1:0]        landing;
  logic                           landing_sel;
  logic [COLUMN_UNITS-1:0]        fetch_known = '0;
  logic [COLUMN_UNITS-1:0][119:0] fetch_word;
  logic [COLUMN_UNITS-1:0]        pick_known = '0;
  logic [COLUMN_UNITS-1:0][119:0] pick_word;
  logic                           use_next = 1'b0;
  logic [COLUMN_UNITS-1:0]        current_known = '0;
  logic [COLUMN_UNITS-1:0][119:0] current_word;
  logic [3:0]                     pos1;
  logic [3:0]                     pos2;
  logic [COLUMN_UNITS-1:0]        expected_known = '0;
  logic [COLUMN_UNITS-1:0][11:0]  expected_llr;

  always_ff @(posedge clk) begin
    landing <= fetch_valid;
    landing_sel <= decode_sel;
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      if (fetch_valid[u]) begin
        fetch_known[u] <= watched[u];
        fetch_word[u] <= watch_data;
      end
    end
    pick_known <= fetch_known;
    pick_word <= fetch_word;
    use_next <= symbol_valid && symbol_pos == 4'd0;
    if (use_next) begin
      current_known <= pick_known;
      current_word <= pick_word;
    end
    pos1 <= symbol_pos;
    pos2 <= pos1;
    expected_known <= current_known;
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      expected_llr[u] <= current_word[u][12*pos2 +: 12];
    end
  end

  // invariants for the induction, from the third cycle on
  logic [1:0] steps = '0;

  always_ff @(posedge clk) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
  end

  logic words_agree;

  always_comb begin
    words_agree = 1'b1;
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      if (landing[u] && fetch_known[u] && !(read_watched && landing_sel == watch_sel && read_value == fetch_word[u])) begin
        words_agree = 1'b0;
      end
      if (pick_known[u] && word[120*u +: 120] != pick_word[u]) begin
        words_agree = 1'b0;
      end
      if (current_known[u] && u_symbols.current[u] != current_word[u]) begin
        words_agree = 1'b0;
      end
    end
    if (steps >= 2'd2) begin
      same_timing : assert (u_symbols.load1 == use_next && u_symbols.pos1 == pos1 && u_symbols.pos2 == pos2
                            && u_buffer.fetched == landing && u_buffer.fetched_sel == landing_sel);
      same_words : assert (words_agree);
    end
  end

  // the column units' channel values
  logic llr_agree;

  always_comb begin
    llr_agree = 1'b1;
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      if (expected_known[u] && llr[12*u +: 12] != expected_llr[u]) begin
        llr_agree = 1'b0;
      end
    end
    same_llr : assert (llr_agree);
  end

endmodule
