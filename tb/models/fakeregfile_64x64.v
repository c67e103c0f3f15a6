module fakeregfile_64x64 (
  rclk,
  wclk,
  rdata_out,
  ren_in,
  raddr_in,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input             rclk;
  input             wclk;
  output reg [63:0] rdata_out;
  input             ren_in;
  input      [5:0]  raddr_in;
  input             wen_in;
  input      [5:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] mem [0:63];
  integer    i;

  // read port, registered; a write on the same edge lands after the read
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

  // write port, bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < 64; i = i + 1) begin
        mem[i] <= (mem[i] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end
    end
  end

endmodule
