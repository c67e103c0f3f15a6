module symbol_select #(
  parameter int COLUMN_UNITS = 2
) (
  input  logic                        clk,

  input  logic                        issue_valid,
  input  logic [3:0]                  issue_pos,

  input  logic [COLUMN_UNITS*120-1:0] word,
  output logic [COLUMN_UNITS*12-1:0]  llr
);

  logic                              load1;
  logic [3:0]                        pos1;
  logic [3:0]                        pos2;
  logic [COLUMN_UNITS-1:0][119:0]    current;

  always_ff @(posedge clk) begin
    load1 <= issue_valid && issue_pos == 4'd0;
    pos1 <= issue_pos;
    pos2 <= pos1;
  end

  // The channel word register already holds the next word of the column stream, so the
  // current one is kept here while its ten symbols are used.
  always_ff @(posedge clk) begin
    if (load1) begin
      current <= word;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      llr[12*u +: 12] <= current[u][12*pos2 +: 12];
    end
  end

endmodule
