module channel_buffer #(
  parameter int COLUMN_UNITS = 2
) (
  input  logic                        clk,

  input  logic                        wr_valid,
  input  logic                        wr_sel,
  input  logic [7:0]                  wr_addr,
  input  logic [127:0]                wr_data,

  input  logic                        decode_sel,
  input  logic [COLUMN_UNITS-1:0]     fetch_valid,
  input  logic [COLUMN_UNITS*8-1:0]   fetch_addr,
  output logic [COLUMN_UNITS*120-1:0] word
);

  logic [1:0][127:0]          read_data;
  logic [COLUMN_UNITS-1:0]    fetched;
  logic                       fetched_sel;

  // ping-pong pair
  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x128 #(
      .READERS(COLUMN_UNITS)
    ) u_sram (
      .clk(clk),
      .write_valid(wr_valid && wr_sel == 1'(m)),
      .write_addr(wr_addr),
      .write_data(wr_data),
      .read_valid(fetch_valid & {COLUMN_UNITS{decode_sel == 1'(m)}}),
      .read_addr(fetch_addr),
      .read_data(read_data[m])
    );
  end

  // word registers, loaded straight from the macro outputs
  always_ff @(posedge clk) begin
    fetched <= fetch_valid;
    fetched_sel <= decode_sel;
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      if (fetched[u]) begin
        word[120*u +: 120] <= read_data[fetched_sel][119:0];
      end
    end
  end

endmodule
