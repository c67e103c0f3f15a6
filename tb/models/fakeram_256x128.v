module fakeram_256x128 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input              clk;
  input              ce_in;
  input              we_in;
  input      [7:0]   addr_in;
  input      [127:0] wd_in;
  output reg [127:0] rd_out;

  reg [127:0] mem [0:255];
  integer     i;

  // read data is registered and undefined in a write cycle
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      if (^addr_in !== 1'bx) begin
        rd_out <= mem[addr_in];
      end else begin
        rd_out <= {128{1'bx}};
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= {128{1'bx}};
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {128{1'bx}};
      end
    end
  end

endmodule
