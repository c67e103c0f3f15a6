module extra_column
  import ldpc_pkg::*;
(
  input  logic [COPY_W-1:0] copy,
  input  logic [4:0]        slot,
  output logic [15:1][4:0]  extra
);

  logic [3:0][4:0] rel;
  logic [3:0][3:0] elem;
  logic [3:0][4:0] entry_slot;
  logic [3:0]      usable;
  logic [5:0]      missing_sum;
  logic [4:0]      missing;
  logic [3:0][15:0] hit;

  // entry fields
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rel[k] = copy[ENTRY_W*k +: 5];
      elem[k] = copy[ENTRY_W*k + 5 +: 4];
      entry_slot[k] = copy[ENTRY_W*k + 9 +: 5];
      usable[k] = entry_slot[k] != slot;
    end
  end

  // no candidate
  assign missing_sum = {1'b0, rel[3]} + 6'(K_MISSING);
  assign missing = (missing_sum > 6'(REL_MAX)) ? 5'(REL_MAX) : missing_sum[4:0];

  // elements reached by entry k alone or by entry k paired with a lower entry
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit[k] = '0;
      if (usable[k]) begin
        hit[k][elem[k]] = 1'b1;
      end
      for (int j = 0; j < k; j++) begin
        if (usable[j] && usable[k] && entry_slot[j] != entry_slot[k]) begin
          hit[k][elem[j] ^ elem[k]] = 1'b1;
        end
      end
    end
  end

  // entries are sorted by rel, so a candidate from entry k is worth rel[k] and
  // the lowest entry with a hit gives the minimum
  always_comb begin
    for (int y = 1; y < 16; y++) begin
      if (hit[0][y]) begin
        extra[y] = rel[0];
      end else if (hit[1][y]) begin
        extra[y] = rel[1];
      end else if (hit[2][y]) begin
        extra[y] = rel[2];
      end else if (hit[3][y]) begin
        extra[y] = rel[3];
      end else begin
        extra[y] = missing;
      end
    end
  end

endmodule
