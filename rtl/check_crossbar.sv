module check_crossbar
  import ldpc_pkg::*;
#(
  parameter int COLUMN_UNITS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [COLUMN_UNITS*4-1:0]        port_bank,

  input  logic [BLOCK_ROWS-1:0][COPY_W-1:0] bank_old,
  output logic [COLUMN_UNITS-1:0][COPY_W-1:0] unit_old0,
  output logic [COLUMN_UNITS-1:0][COPY_W-1:0] unit_old1,
  output logic [COLUMN_UNITS*4-1:0]        unit_tag,

  input  logic [COLUMN_UNITS-1:0]          unit_valid,
  input  logic [COLUMN_UNITS*4-1:0]        unit_tag_out,
  input  logic [COLUMN_UNITS-1:0][4*DEV_W-1:0] unit_dev0,
  input  logic [COLUMN_UNITS-1:0][3:0]     unit_syn0,
  input  logic [COLUMN_UNITS-1:0][4*DEV_W-1:0] unit_dev1,
  input  logic [COLUMN_UNITS-1:0][3:0]     unit_syn1,
  output logic [3:0]                       merge_valid,
  output logic [3:0][4*DEV_W-1:0]          merge_dev,
  output logic [3:0][3:0]                  merge_syn
);

  localparam int PORTS = 2 * COLUMN_UNITS;

  logic [COLUMN_UNITS*4-1:0] route1;
  logic [COLUMN_UNITS*4-1:0] route2;
  logic [PORTS-1:0][4*DEV_W-1:0] port_dev;
  logic [PORTS-1:0][3:0]     port_syn;
  logic [PORTS-1:0]          port_valid;
  logic                      bank_clash;

  // route of each unit port, cycles 1 and 2, then carried by the unit as its tag
  always_ff @(posedge clk) begin
    route1 <= port_bank;
    route2 <= route1;
    unit_tag <= route2;
  end

  // last complete copies to the units
  always_ff @(posedge clk) begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      unit_old0[u] <= bank_old[route2[4*u +: 2]];
      unit_old1[u] <= bank_old[route2[4*u+2 +: 2]];
    end
  end

  // entries back to the banks
  always_comb begin
    for (int u = 0; u < COLUMN_UNITS; u++) begin
      port_dev[2*u] = unit_dev0[u];
      port_dev[2*u+1] = unit_dev1[u];
      port_syn[2*u] = unit_syn0[u];
      port_syn[2*u+1] = unit_syn1[u];
      port_valid[2*u] = unit_valid[u];
      port_valid[2*u+1] = unit_valid[u];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BLOCK_ROWS; b++) begin
      merge_dev[b] <= '0;
      merge_syn[b] <= '0;
      for (int p = 0; p < PORTS; p++) begin
        if (unit_tag_out[2*p +: 2] == 2'(b)) begin
          merge_dev[b] <= port_dev[p];
          merge_syn[b] <= port_syn[p];
        end
      end
    end
  end

  // no two columns on one bank in one cycle
  always_comb begin
    bank_clash = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = p + 1; q < PORTS; q++) begin
        bank_clash = bank_clash || (port_valid[p] && port_valid[q] && unit_tag_out[2*p +: 2] == unit_tag_out[2*q +: 2]);
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !bank_clash);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
    end else begin
      for (int b = 0; b < BLOCK_ROWS; b++) begin
        merge_valid[b] <= 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (port_valid[p] && unit_tag_out[2*p +: 2] == 2'(b)) begin
            merge_valid[b] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
