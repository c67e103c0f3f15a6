module field_permute
  import ldpc_pkg::*;
#(
  parameter int WIDTH = 5
) (
  input  logic [15:0][WIDTH-1:0] in_value,
  input  logic [3:0]             coef,
  input  logic [3:0]             offset,
  output logic [15:0][WIDTH-1:0] out_value
);

  // out_value[i] = in_value[coef * i + offset]
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      out_value[i] = in_value[gf_mul(coef, 4'(i)) ^ offset];
    end
  end

endmodule
