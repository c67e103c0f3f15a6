module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Any access gives any value, which covers every stored word and the undefined output
  // of a write cycle. The output holds while the macro is not enabled.
  (* anyseq *) logic [127:0] access_value;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= access_value;
    end
  end

endmodule
