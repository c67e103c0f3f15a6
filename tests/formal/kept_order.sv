module kept_order #(
  parameter int STEP = 0,
  parameter int RANK = 0
) (
  input  logic [15:1][4:0] deviation,
  output logic [209:0]     fail
);

  logic [3:0][8:0] kept;

  smallest_four u_kept (
    .dev   (deviation),
    .entry (kept)
  );

  // a key ahead of another has the lower rank, one miter output per ordered pair
  logic [209:0] rank_order;

  always_comb begin
    int n;
    n = 0;
    for (int a = 1; a < 16; a++) begin
      for (int b = 1; b < 16; b++) begin
        if (a != b) begin
          rank_order[n] = !u_kept.ahead[a][b] || u_kept.rank[a] < u_kept.rank[b];
          n++;
        end
      end
    end
  end

  // some element holds each rank
  localparam logic [3:0] LOWER = 4'((1 << RANK) - 1);

  logic [3:0] rank_held;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rank_held[k] = 1'b0;
      for (int b = 1; b < 16; b++) begin
        if (u_kept.rank[b] == 4'(k)) begin
          rank_held[k] = 1'b1;
        end
      end
    end
  end

  // kept entries {elem, rel} ascending by (rel, elem)
  logic kept_sorted;

  always_comb begin
    kept_sorted = 1'b1;
    for (int k = 1; k < 4; k++) begin
      if ({kept[k][4:0], kept[k][8:5]} <= {kept[k-1][4:0], kept[k-1][8:5]}) begin
        kept_sorted = 1'b0;
      end
    end
  end

  // Each step assumes what the steps before it proved, as a conjunction on the miter
  // output, since a combinational miter has no separate assumption.
  always_comb begin
    fail = '0;
    case (STEP)
      0: fail = ~rank_order;
      1: fail[0] = &rank_order && (rank_held & LOWER) == LOWER && !rank_held[RANK];
      2: fail[0] = &rank_order && &rank_held && !kept_sorted;
      default: fail[0] = !kept_sorted;
    endcase
  end

endmodule
