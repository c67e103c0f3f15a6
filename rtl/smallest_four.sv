module smallest_four (
  input  logic [15:1][4:0] dev,
  output logic [3:0][8:0]  entry
);

  logic [15:1][15:1] ahead;
  logic [15:1][3:0]  rank;

  // ahead[a][b]: key (dev[a], a) below key (dev[b], b)
  always_comb begin
    for (int a = 1; a < 16; a++) begin
      for (int b = 1; b < 16; b++) begin
        if (a == b) begin
          ahead[a][b] = 1'b0;
        end else if (a < b) begin
          ahead[a][b] = dev[a] <= dev[b];
        end else begin
          ahead[a][b] = !(dev[b] <= dev[a]);
        end
      end
    end
  end

  // keys are unique, so the ranks are 0 to 14 once each
  always_comb begin
    for (int b = 1; b < 16; b++) begin
      rank[b] = '0;
      for (int a = 1; a < 16; a++) begin
        rank[b] = rank[b] + 4'(ahead[a][b]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry[k] = '0;
      for (int b = 1; b < 16; b++) begin
        if (rank[b] == 4'(k)) begin
          entry[k] = entry[k] | {4'(b), dev[b]};
        end
      end
    end
  end

endmodule
