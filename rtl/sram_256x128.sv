module sram_256x128 #(
  parameter int READERS = 1
) (
  input  logic                 clk,
  input  logic                 write_valid,
  input  logic [7:0]           write_addr,
  input  logic [127:0]         write_data,
  input  logic [READERS-1:0]   read_valid,
  input  logic [READERS*8-1:0] read_addr,
  output logic [127:0]         read_data
);

  logic [7:0]       macro_addr;
  logic [READERS:0] requests;
  logic             conflict;

  // and-or select of one-hot requests
  always_comb begin
    macro_addr = write_addr & {8{write_valid}};
    for (int i = 0; i < READERS; i++) begin
      macro_addr = macro_addr | (read_addr[8*i +: 8] & {8{read_valid[i]}});
    end
  end

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(write_valid | (|read_valid)),
    .we_in(write_valid),
    .addr_in(macro_addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // one access per cycle on the single port
  assign requests = {read_valid, write_valid};
  assign conflict = |(requests & (requests - 1'b1));

  // an unknown request before reset is not a conflict
  always_ff @(posedge clk) begin
    assert (conflict !== 1'b1)
      else $error("sram_256x128: two accesses in one cycle");
  end

endmodule
