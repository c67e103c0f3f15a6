module argmin16 (
  input  logic [15:0][4:0] value,
  output logic [3:0]       index
);

  logic [15:0][15:0] not_after;
  logic [15:0]       wins;

  // not_after[a][b]: a goes before b, ties to the lower index
  always_comb begin
    for (int a = 0; a < 16; a++) begin
      for (int b = 0; b < 16; b++) begin
        if (a == b) begin
          not_after[a][b] = 1'b1;
        end else if (a < b) begin
          not_after[a][b] = value[a] <= value[b];
        end else begin
          not_after[a][b] = !(value[b] <= value[a]);
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      wins[a] = &not_after[a];
    end
  end

  // one-hot to binary
  always_comb begin
    index = '0;
    for (int a = 0; a < 16; a++) begin
      if (wins[a]) begin
        index = index | 4'(a);
      end
    end
  end

endmodule
