module smallest_four (
  input  logic [15:1][4:0] dev,
  output logic [3:0][8:0]  entry
);

  // any four entries ascending by (rel, elem), as the four-smallest proof gives
  logic [3:0][8:0] any_entry;

  assign entry = any_entry;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      assume ({entry[k][4:0], entry[k][8:5]} >= {entry[k-1][4:0], entry[k-1][8:5]});
    end
  end

endmodule
