  // sequencer outputs
  logic                            core_ack;
  logic                            core_in_use;
  logic                            cw_take;
  logic                            cw_release;
  logic                            release_sel;
  logic                            decode_sel;
  logic [COLUMN_UNITS-1:0]         fetch_valid;
  logic [COLUMN_UNITS*8-1:0]       fetch_addr;
  logic                            symbol_valid;
  logic [3:0]                      symbol_pos;
  logic [3:0]                      bank_valid;
  logic [3:0]                      bank_old;
  logic [23:0]                     bank_addr;
  logic                            build_sel;
  logic                            kill;
  logic [COLUMN_UNITS*4-1:0]       port_bank;
  logic                            merge_first;
  logic [4:0]                      merge_slot;
  logic [COLUMN_UNITS-1:0]         store_live;
  logic [COLUMN_UNITS*6-1:0]       store_col;
  logic [5:0]                      store_t;
  logic                            store_pops;
  logic [COLUMN_UNITS-1:0]         unit_valid;
  logic                            unit_first_iter;
  logic [4:0]                      unit_slot;
  logic [COLUMN_UNITS*4-1:0]       unit_h0;
  logic [COLUMN_UNITS*4-1:0]       unit_h1;
  logic                            slot_start;
  logic                            status_valid;
  logic [63:0]                     status;

  // The including harness drives the sequencer's inputs under their port names.
  sequencer #(
    .COLUMN_UNITS(COLUMN_UNITS)
  ) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .fab_req(fab_req),
    .limit(limit),
    .table_flat(table_flat),
    .core_ack(core_ack),
    .core_in_use(core_in_use),
    .cw_ready(cw_ready),
    .cw_sel(cw_sel),
    .cw_take(cw_take),
    .cw_release(cw_release),
    .release_sel(release_sel),
    .decode_sel(decode_sel),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .symbol_valid(symbol_valid),
    .symbol_pos(symbol_pos),
    .bank_valid(bank_valid),
    .bank_old(bank_old),
    .bank_addr(bank_addr),
    .build_sel(build_sel),
    .kill(kill),
    .port_bank(port_bank),
    .merge_first(merge_first),
    .merge_slot(merge_slot),
    .wb_nonzero(wb_nonzero),
    .store_live(store_live),
    .store_col(store_col),
    .store_t(store_t),
    .store_pops(store_pops),
    .unit_valid(unit_valid),
    .unit_first_iter(unit_first_iter),
    .unit_slot(unit_slot),
    .unit_h0(unit_h0),
    .unit_h1(unit_h1),
    .space_ok(space_ok),
    .status_sent(status_sent),
    .slot_start(slot_start),
    .status_valid(status_valid),
    .status(status)
  );

  // The synchronized core reset is low for the first four cycles, the specification's
  // shortest reset, and free afterwards.
  logic [2:0] powerup = '0;

  always_ff @(posedge clk) begin
    if (powerup != 3'd4) begin
      powerup <= powerup + 3'd1;
    end
  end

  always_comb begin
    if (powerup != 3'd4) begin
      assume (!rst_n);
    end
  end
