module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // any read gives any value, since the order proof holds for every bank state
  (* anyseq *) logic [63:0] read_value;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_value;
    end
  end

endmodule
