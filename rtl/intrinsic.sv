module intrinsic (
  input  logic [11:0]      llr,
  output logic [15:0][4:0] rel
);

  logic [3:0]      hard;
  logic [3:0][2:0] magnitude;
  logic [3:0][3:0] low_pair;
  logic [3:0][3:0] high_pair;

  // sign and magnitude, |-4| = 4
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hard[i] = llr[3*i+2];
      magnitude[i] = hard[i] ? 3'(-llr[3*i +: 3]) : llr[3*i +: 3];
    end
  end

  // cost of the bits flipped against the hard decision, by pairs of bits
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      low_pair[v] = (v[0] ? 4'(magnitude[0]) : 4'd0) + (v[1] ? 4'(magnitude[1]) : 4'd0);
      high_pair[v] = (v[0] ? 4'(magnitude[2]) : 4'd0) + (v[1] ? 4'(magnitude[3]) : 4'd0);
    end
  end

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      rel[x] = 5'(low_pair[2'(x) ^ hard[1:0]]) + 5'(high_pair[2'(x >> 2) ^ hard[3:2]]);
    end
  end

endmodule
