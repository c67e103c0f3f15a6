module decision_store
  import ldpc_pkg::*;
#(
  parameter int COLUMN_UNITS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [COLUMN_UNITS-1:0]   issue_live,
  input  logic [COLUMN_UNITS*6-1:0] issue_col,
  input  logic [5:0]                issue_t,
  input  logic                      issue_pops,
  input  logic                      kill,

  output logic [COLUMN_UNITS*4-1:0] z_old,
  input  logic [COLUMN_UNITS*4-1:0] z_new,

  output logic [COLUMN_UNITS-1:0]   pop_valid,
  output logic [COLUMN_UNITS*6-1:0] pop_col,
  output logic [COLUMN_UNITS*6-1:0] pop_t,
  output logic [COLUMN_UNITS*4-1:0] pop_sym
);

  localparam int BLOCKS = 2 * SLOTS / COLUMN_UNITS;
  localparam int PUSH = 14;
  localparam int TAPS = PUSH;
  localparam int DEEPEST = OFFSETS - TAPS;

  logic [COLUMN_UNITS-1:0][PUSH:1]      live;
  logic [COLUMN_UNITS-1:0][PUSH:1][5:0] col;
  logic [PUSH:1][5:0]                   offset;
  logic [PUSH:1]                        pops;

  logic [COLUMN_UNITS-1:0][PUSH-1:1]    same;
  logic [COLUMN_UNITS-1:0][PUSH-1:1]    same1;
  logic [COLUMN_UNITS-1:0][3:0]         ahead1;
  logic [COLUMN_UNITS-1:0][3:0]         ahead2;
  logic [COLUMN_UNITS-1:0][5:0]         col1;
  logic [COLUMN_UNITS-1:0][TAPS-1:0][3:0] taps2;

  logic [COLUMN_UNITS-1:0][3:0]         z13;
  logic [COLUMN_UNITS-1:0][3:0]         z14;
  logic [COLUMN_UNITS-1:0]              push;

  logic [63:0][3:0]                     entry [COLUMN_UNITS][BLOCKS];
  logic [COLUMN_UNITS-1:0][BLOCKS-1:0]  advance;
  logic [COLUMN_UNITS-1:0][BLOCKS-1:0]  gated_clk;

  // columns in flight, by block column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else if (kill) begin
      live <= '0;
    end else begin
      for (int u = 0; u < COLUMN_UNITS; u++) begin
        live[u] <= {live[u][PUSH-1:1], issue_live[u]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      col[u] <= {col[u][PUSH-1:1], issue_col[6*u +: 6]};
    end
    offset <= {offset[PUSH-1:1], issue_t};
    pops <= {pops[PUSH-1:1], issue_pops};
  end

  // Every push shifts its block by one, so the old decision of a column lies one entry
  // shallower for each column of its block column still ahead of it in the pipeline.
  always_comb begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      for (int s = 1; s < PUSH; s++) begin
        same[u][s] = live[u][s] && col[u][s] == issue_col[6*u +: 6];
      end
      ahead1[u] = '0;
      for (int s = 1; s < PUSH; s++) begin
        ahead1[u] = ahead1[u] + 4'(same1[u][s]);
      end
    end
  end

  // old decision: block in cycle 1, depth in cycle 2
  always_ff @(posedge clk) begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      same1[u] <= same[u];
      col1[u] <= issue_col[6*u +: 6];
      ahead2[u] <= ahead1[u];
      for (int d = 0; d < TAPS; d++) begin
        taps2[u][d] <= entry[u][block_of(col1[u])][DEEPEST + d];
      end
      z_old[4*u +: 4] <= taps2[u][4'(TAPS - 1) - ahead2[u]];
    end
  end

  // new decision, pushed in cycle 14
  always_ff @(posedge clk) begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      z13[u] <= z_new[4*u +: 4];
      z14[u] <= z13[u];
    end
  end

  always_comb begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      push[u] = live[u][PUSH] && !kill;
      for (int b = 0; b < BLOCKS; b++) begin
        advance[u][b] = push[u] && block_of(col[u][PUSH]) == b;
      end
    end
  end

  for (genvar u = 0; u < COLUMN_UNITS; u++) begin : g_unit
    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
      clock_gate u_gate (
        .clk(clk),
        .enable(advance[u][b]),
        .test_enable(scan_en),
        .gated_clk(gated_clk[u][b])
      );

      logic [63:0][3:0] shift;

      always_ff @(posedge gated_clk[u][b]) begin
        shift <= {shift[62:0], z14[u]};
      end

      assign entry[u][b] = shift;
    end
  end

  // the entry pushed out belongs to the previous codeword
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= '0;
    end else begin
      for (int u = 0; u < COLUMN_UNITS; u++) begin
        pop_valid[u] <= push[u] && pops[PUSH] && col[u][PUSH] < 6'd32;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      pop_col[6*u +: 6] <= col[u][PUSH];
      pop_t[6*u +: 6] <= offset[PUSH];
      pop_sym[4*u +: 4] <= entry[u][block_of(col[u][PUSH])][63];
    end
  end

  function automatic int block_of(input logic [5:0] column);
    return int'(column) / COLUMN_UNITS;
  endfunction

endmodule
