module word_capture_check #(
  parameter int COLUMN_UNITS = 2
) (
  input  logic                      clk,

  input  logic [COLUMN_UNITS-1:0]   fetch_valid,
  input  logic                      decode_sel,
  input  logic                      wr_valid,
  input  logic                      wr_sel,
  input  logic                      symbol_valid,
  input  logic [3:0]                symbol_pos,

  output logic                      fetch_alone,
  output logic                      word_captured
);

  logic                         started = 1'b0;
  logic                         fetched_sel;
  logic                         written;
  logic [COLUMN_UNITS-1:0]      tracked = '0;
  logic                         use_now;

  // the units never fetch in one cycle
  assign fetch_alone = !started || $countones(fetch_valid) <= 1;

  // A unit's word is tracked from the cycle after its fetch for as long as the same macro
  // stays in decode and no write reaches it, a write in the fetch cycle included. The other
  // unit's fetches do not end it, because the word register has taken the word by then.
  // The first cycle is left out, since it may hold any state.
  assign written = wr_valid && wr_sel == decode_sel;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    fetched_sel <= decode_sel;
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      tracked[u] <= (fetch_valid[u] && !written) || (tracked[u] && decode_sel == fetched_sel && !written);
    end
  end

  // a use: symbol_select loads the word registers in the next cycle
  assign use_now = symbol_valid && symbol_pos == 4'd0;

  // At a use every unit's word is tracked. A fetch in the cycle before the use still
  // reaches the word register in time.
  always_comb begin
    word_captured = 1'b1;
    if (started && use_now) begin
      for (int u = 0; u < COLUMN_UNITS; u++) begin
        if (!tracked[u]) begin
          word_captured = 1'b0;
        end
      end
    end
  end

endmodule
