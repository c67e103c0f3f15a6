module word_use_check #(
  parameter int COLUMN_UNITS = 1
) (
  input  logic                    clk,

  input  logic [COLUMN_UNITS-1:0] fetch_valid,
  input  logic                    decode_sel,
  input  logic                    wr_valid,
  input  logic                    wr_sel,
  input  logic                    symbol_valid,
  input  logic [3:0]              symbol_pos,

  output logic                    word_ready,
  output logic                    word_covered
);

  logic                    started = 1'b0;
  logic [COLUMN_UNITS-1:0] fetched;
  logic                    fetched_sel;
  logic [COLUMN_UNITS-1:0] tracked = '0;
  logic [2:0]              used = '0;
  logic [1:0]              access;
  logic                    use_now;

  // macro accesses
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      access[m] = ((|fetch_valid) && decode_sel == 1'(m)) || (wr_valid && wr_sel == 1'(m));
    end
  end

  // a use: symbol_select loads the word registers in the next cycle
  assign use_now = symbol_valid && symbol_pos == 4'd0;

  // A unit's word is tracked from the cycle after its fetch for as long as the output of
  // the macro it was read from holds that word: the same macro stays in decode and nothing
  // accesses it. The first cycle is left out, since it may hold any state.
  always_ff @(posedge clk) begin
    started <= 1'b1;
    fetched <= fetch_valid;
    fetched_sel <= decode_sel;
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      tracked[u] <= fetch_valid[u] || (tracked[u] && decode_sel == fetched_sel && !access[decode_sel]);
    end
    used <= {used[1:0], used[0] || (started && use_now)};
  end

  // every use after the first cycle finds each word tracked and not fetched in the cycle before
  always_comb begin
    word_ready = 1'b1;
    if (started && use_now) begin
      for (int u = 0; u < COLUMN_UNITS; u++) begin
        word_ready = word_ready && tracked[u] && !fetched[u];
      end
    end
  end

  // Channel values are covered in the first cycle and from three cycles after the first
  // use that follows it, which is the latency from a use to the symbol select output.
  assign word_covered = !started || used[2];

endmodule
