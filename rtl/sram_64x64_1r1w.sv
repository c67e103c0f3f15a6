module sram_64x64_1r1w #(
  parameter int READERS = 1,
  parameter int WRITERS = 1
) (
  input  logic                  clk,
  input  logic [READERS-1:0]    read_valid,
  input  logic [READERS*6-1:0]  read_addr,
  output logic [63:0]           read_data,
  input  logic [WRITERS-1:0]    write_valid,
  input  logic [WRITERS*6-1:0]  write_addr,
  input  logic [WRITERS*64-1:0] write_data
);

  logic [5:0]  macro_raddr;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        read_conflict;
  logic        write_conflict;

  // and-or select of one-hot requests
  always_comb begin
    macro_raddr = '0;
    for (int i = 0; i < READERS; i++) begin
      macro_raddr = macro_raddr | (read_addr[6*i +: 6] & {6{read_valid[i]}});
    end
  end

  always_comb begin
    macro_waddr = '0;
    macro_wdata = '0;
    for (int i = 0; i < WRITERS; i++) begin
      macro_waddr = macro_waddr | (write_addr[6*i +: 6] & {6{write_valid[i]}});
      macro_wdata = macro_wdata | (write_data[64*i +: 64] & {64{write_valid[i]}});
    end
  end

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .rdata_out(read_data),
    .ren_in(|read_valid),
    .raddr_in(macro_raddr),
    .wen_in(|write_valid),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}})
  );

  // one request per port and cycle
  assign read_conflict = |(read_valid & (read_valid - 1'b1));
  assign write_conflict = |(write_valid & (write_valid - 1'b1));

  // an unknown request before reset is not a conflict
  always_ff @(posedge clk) begin
    assert (read_conflict !== 1'b1)
      else $error("sram_64x64_1r1w: two reads in one cycle");
    assert (write_conflict !== 1'b1)
      else $error("sram_64x64_1r1w: two writes in one cycle");
  end

endmodule
