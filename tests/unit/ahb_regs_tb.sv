module ahb_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] LIMIT = 12'h008;
  localparam logic [11:0] DONE_COUNT = 12'h010;
  localparam logic [11:0] FAIL_COUNT = 12'h014;
  localparam logic [11:0] TABLE = 12'h100;

  typedef enum int {OKAY, OKAY_WAIT, ERROR, ERROR_WAIT} response_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    response_t   response;
    bit          check_data;
    logic [31:0] rdata;
  } transfer_t;

  logic clk = 1'b0;
  always #1.25ns clk = ~clk;

  logic core_clk = 1'b0;
  always #0.4715ns core_clk = ~core_clk;

  int errors = 0;
  int gap_percent = 0;

  logic         rst_n;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         hready_hold;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         core_ack;
  logic         core_in_use;
  logic         core_done_req;
  logic         core_fail_req;
  logic         fab_req;
  logic         fab_done_ack;
  logic         fab_fail_ack;
  logic [4:0]   limit;
  logic [719:0] table_flat;

  logic [9:0]   table_model [72];
  logic [4:0]   limit_model;

  assign ahb_hready = ahb_hreadyout & ~hready_hold;

  ahb_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .core_ack(core_ack),
    .core_in_use(core_in_use),
    .core_done_req(core_done_req),
    .core_fail_req(core_fail_req),
    .fab_req(fab_req),
    .fab_done_ack(fab_done_ack),
    .fab_fail_ack(fab_fail_ack),
    .limit(limit),
    .table_flat(table_flat)
  );

  function automatic transfer_t read_of(input logic [11:0] addr, input logic [31:0] rdata);
    transfer_t t;
    t.write = 1'b0;
    t.addr = addr;
    t.size = 3'd2;
    t.wdata = $urandom();
    t.response = OKAY;
    t.check_data = 1'b1;
    t.rdata = rdata;
    return t;
  endfunction

  function automatic transfer_t write_of(input logic [11:0] addr, input logic [31:0] wdata,
                                        input response_t response);
    transfer_t t;
    t.write = 1'b1;
    t.addr = addr;
    t.size = 3'd2;
    t.wdata = wdata;
    t.response = response;
    t.check_data = 1'b0;
    t.rdata = '0;
    return t;
  endfunction

  function automatic transfer_t bad_of(input bit write, input logic [11:0] addr, input logic [2:0] size);
    transfer_t t;
    t.write = write;
    t.addr = addr;
    t.size = size;
    t.wdata = $urandom();
    t.response = ERROR;
    t.check_data = 1'b0;
    t.rdata = '0;
    return t;
  endfunction

  function automatic logic [31:0] table_value(input int k);
    return {20'd0, table_model[k][9:6], 2'b00, table_model[k][5:0]};
  endfunction

  // Pipelined master. Inputs change just after the rising edge and the response is
  // observed at the falling edge, ahead of the edge that samples it.
  task automatic run(input transfer_t list[$]);
    int        next = 0;
    int        address_slot = -1;
    int        data_slot = -1;
    bit        seen_error = 1'b0;
    bit        seen_wait = 1'b0;
    response_t got;
    while (next < list.size() || address_slot >= 0 || data_slot >= 0) begin
      if (address_slot < 0 && next < list.size() && (next == 0 || $urandom_range(99) >= gap_percent)) begin
        address_slot = next;
        next++;
      end
      #0.1ns;
      if (address_slot >= 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = $urandom_range(1) == 1 ? 2'b10 : 2'b11;
        ahb_haddr = list[address_slot].addr;
        ahb_hwrite = list[address_slot].write;
        ahb_hsize = list[address_slot].size;
      end else begin
        ahb_hsel = 1'($urandom_range(1));
        ahb_htrans = 2'($urandom_range(1));
        ahb_haddr = 12'($urandom());
        ahb_hwrite = 1'($urandom_range(1));
        ahb_hsize = 3'($urandom_range(7));
      end
      ahb_hwdata = data_slot >= 0 ? list[data_slot].wdata : $urandom();
      @(negedge clk);
      if (data_slot >= 0) begin
        if (!ahb_hreadyout && ahb_hresp) begin
          seen_error = 1'b1;
        end else if (!ahb_hreadyout) begin
          seen_wait = 1'b1;
        end else begin
          if (ahb_hresp && !seen_error) begin
            $display("FAIL %h: error response without its first cycle", list[data_slot].addr);
            errors++;
          end
          got = ahb_hresp ? (seen_wait ? ERROR_WAIT : ERROR) : (seen_wait ? OKAY_WAIT : OKAY);
          if (got != list[data_slot].response) begin
            $display("FAIL %s %h size %0d data %h: response %s, want %s at %0t",
                     list[data_slot].write ? "write" : "read", list[data_slot].addr,
                     list[data_slot].size, list[data_slot].wdata, got.name(),
                     list[data_slot].response.name(), $time);
            errors++;
          end
          if (list[data_slot].check_data && !ahb_hresp && ahb_hrdata !== list[data_slot].rdata) begin
            $display("FAIL read %h: %h, want %h at %0t", list[data_slot].addr, ahb_hrdata,
                     list[data_slot].rdata, $time);
            errors++;
          end
          data_slot = -1;
          seen_error = 1'b0;
          seen_wait = 1'b0;
        end
      end
      if (ahb_hready && address_slot >= 0) begin
        data_slot = address_slot;
        address_slot = -1;
      end
      @(posedge clk);
    end
    #0.1ns;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value);
    transfer_t list[$];
    list.push_back(read_of(addr, value));
    run(list);
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] value, input response_t response);
    transfer_t list[$];
    list.push_back(write_of(addr, value, response));
    run(list);
  endtask

  task automatic check_outputs(input string what);
    for (int k = 0; k < 72; k++) begin
      if (table_flat[10*k +: 10] !== table_model[k]) begin
        $display("FAIL %s: table_flat entry %0d %h, want %h", what, k, table_flat[10*k +: 10], table_model[k]);
        errors++;
      end
    end
    if (limit !== limit_model) begin
      $display("FAIL %s: limit %0d, want %0d", what, limit, limit_model);
      errors++;
    end
  endtask

  task automatic check_level(input string what, input logic got, input logic want);
    if (got !== want) begin
      $display("FAIL %s: %b, want %b at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge clk);
    #0.1ns;
    rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      check_level("hreadyout in reset", ahb_hreadyout, 1'b0);
      @(posedge clk);
    end
    #0.1ns;
    rst_n = 1'b1;
  endtask

  task automatic settle();
    repeat (4) @(posedge clk);
  endtask

  // four-phase event from the core side
  task automatic core_event(input bit fail);
    @(posedge core_clk);
    while ((fail ? fab_fail_ack : fab_done_ack) !== 1'b0) @(posedge core_clk);
    #0.05ns;
    if (fail) core_fail_req = 1'b1;
    else core_done_req = 1'b1;
    while ((fail ? fab_fail_ack : fab_done_ack) !== 1'b1) @(posedge core_clk);
    #0.05ns;
    if (fail) core_fail_req = 1'b0;
    else core_done_req = 1'b0;
    while ((fail ? fab_fail_ack : fab_done_ack) !== 1'b0) @(posedge core_clk);
  endtask

  // reset values, an access in the first cycle after reset
  task automatic test_reset_values();
    transfer_t list[$];
    fabric_reset(4);
    list.push_back(read_of(STATUS, 32'h3));
    list.push_back(read_of(CTRL, 32'h0));
    list.push_back(read_of(DONE_COUNT, 32'h0));
    list.push_back(read_of(FAIL_COUNT, 32'h0));
    run(list);
    read_expect(STATUS, 32'h4);
    check_level("fab_req after reset", fab_req, 1'b0);
    check_level("fab_done_ack after reset", fab_done_ack, 1'b0);
  endtask

  // every table entry and the limit, with one wait state each
  task automatic test_table();
    transfer_t list[$];
    for (int k = 0; k < 72; k++) begin
      logic [31:0] value;
      value = $urandom();
      while (value[11:8] == 4'd0) value = $urandom();
      table_model[k] = {value[11:8], value[5:0]};
      list.push_back(write_of(TABLE + 12'(4*k), value, OKAY_WAIT));
    end
    limit_model = 5'd31;
    list.push_back(write_of(LIMIT, 32'hffff_ffff, OKAY_WAIT));
    list.push_back(read_of(LIMIT, 32'd31));
    limit_model = 5'd7;
    list.push_back(write_of(LIMIT, 32'h0000_0007, OKAY_WAIT));
    for (int k = 71; k >= 0; k--) begin
      list.push_back(read_of(TABLE + 12'(4*k), table_value(k)));
    end
    list.push_back(read_of(LIMIT, 32'd7));
    run(list);
    check_outputs("table writes");
  endtask

  // data errors change nothing
  task automatic test_data_errors();
    transfer_t list[$];
    list.push_back(write_of(TABLE + 12'd8, 32'h0000_f03f, ERROR_WAIT));
    list.push_back(write_of(LIMIT, 32'h0000_0000, ERROR_WAIT));
    list.push_back(write_of(LIMIT, 32'h0000_0020, ERROR_WAIT));
    list.push_back(read_of(TABLE + 12'd8, table_value(2)));
    list.push_back(read_of(LIMIT, 32'(limit_model)));
    run(list);
    check_outputs("data errors");
  endtask

  // size, alignment, unmapped and read-only errors
  task automatic test_address_errors();
    transfer_t list[$];
    logic [11:0] unmapped[$] = '{12'h00c, 12'h018, 12'h01c, 12'h0fc, 12'h220, 12'h3fc, 12'h800, 12'hffc};
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < 8; s++) begin
        if (s != 2) begin
          list.push_back(bad_of(w == 1, CTRL, 3'(s)));
          list.push_back(bad_of(w == 1, TABLE + 12'd4, 3'(s)));
          list.push_back(bad_of(w == 1, LIMIT, 3'(s)));
        end
      end
      for (int a = 1; a < 4; a++) begin
        list.push_back(bad_of(w == 1, CTRL + 12'(a), 3'd2));
        list.push_back(bad_of(w == 1, LIMIT + 12'(a), 3'd2));
        list.push_back(bad_of(w == 1, TABLE + 12'(a), 3'd2));
      end
      foreach (unmapped[i]) begin
        list.push_back(bad_of(w == 1, unmapped[i], 3'd2));
      end
    end
    list.push_back(bad_of(1'b1, STATUS, 3'd2));
    list.push_back(bad_of(1'b1, DONE_COUNT, 3'd2));
    list.push_back(bad_of(1'b1, FAIL_COUNT, 3'd2));
    list.push_back(read_of(CTRL, 32'h0));
    list.push_back(read_of(STATUS, 32'h4));
    list.push_back(read_of(DONE_COUNT, 32'h0));
    list.push_back(read_of(TABLE + 12'd4, table_value(1)));
    list.push_back(read_of(LIMIT, 32'(limit_model)));
    run(list);
    check_outputs("address errors");
  endtask

  // enable request, a short enable pulse, and each term of WRITABLE
  task automatic test_enable();
    transfer_t list[$];
    list.push_back(write_of(CTRL, 32'hffff_ffff, OKAY));
    list.push_back(read_of(CTRL, 32'h1));
    list.push_back(read_of(STATUS, 32'h0));
    list.push_back(write_of(TABLE, 32'h0000_0101, ERROR_WAIT));
    run(list);
    settle();
    check_level("fab_req with ENABLE", fab_req, 1'b1);

    // ENABLE cleared, the request waits for the acknowledge
    list.delete();
    list.push_back(write_of(CTRL, 32'h0, OKAY));
    list.push_back(write_of(TABLE, 32'h0000_0101, ERROR_WAIT));
    list.push_back(read_of(STATUS, 32'h0));
    run(list);
    settle();
    check_level("fab_req held until acknowledged", fab_req, 1'b1);
    core_ack = 1'b1;
    settle();
    check_level("fab_req after the acknowledge", fab_req, 1'b0);
    read_expect(STATUS, 32'h2);
    write_expect(LIMIT, 32'd3, ERROR_WAIT);
    core_ack = 1'b0;
    settle();
    read_expect(STATUS, 32'h4);

    // core still in use
    core_in_use = 1'b1;
    settle();
    read_expect(STATUS, 32'h1);
    write_expect(TABLE + 12'd12, 32'h0000_0505, ERROR_WAIT);
    core_in_use = 1'b0;
    settle();

    // an enable pulse of one write completes its handshake
    list.delete();
    list.push_back(write_of(CTRL, 32'h1, OKAY));
    list.push_back(write_of(CTRL, 32'h0, OKAY));
    list.push_back(read_of(CTRL, 32'h0));
    run(list);
    settle();
    check_level("fab_req after a short pulse", fab_req, 1'b1);
    read_expect(STATUS, 32'h0);
    core_ack = 1'b1;
    settle();
    check_level("fab_req after the pulse's acknowledge", fab_req, 1'b0);
    core_ack = 1'b0;
    settle();

    // clear ENABLE and write the table at once
    list.delete();
    list.push_back(write_of(CTRL, 32'h1, OKAY));
    run(list);
    core_ack = 1'b1;
    settle();
    list.delete();
    list.push_back(write_of(CTRL, 32'h0, OKAY));
    list.push_back(write_of(TABLE + 12'd16, 32'h0000_0707, ERROR_WAIT));
    list.push_back(read_of(TABLE + 12'd16, table_value(4)));
    run(list);
    core_ack = 1'b0;
    settle();
    read_expect(STATUS, 32'h4);
    check_outputs("enable");
  endtask

  // no transfer on IDLE, BUSY, hsel low or a stalled bus
  task automatic test_no_transfer();
    #0.1ns;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = CTRL;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b01;
    @(posedge clk);
    #0.1ns;
    ahb_hwdata = 32'h1;
    ahb_htrans = 2'b00;
    @(posedge clk);
    #0.1ns;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    @(posedge clk);
    #0.1ns;
    ahb_hsel = 1'b1;
    hready_hold = 1'b1;
    @(posedge clk);
    #0.1ns;
    hready_hold = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge clk);
    read_expect(CTRL, 32'h0);
  endtask

  // done and fail counts
  task automatic test_counters(input int done_events, input int fail_events);
    fork
      begin
        for (int n = 0; n < done_events; n++) core_event(1'b0);
      end
      begin
        for (int n = 0; n < fail_events; n++) core_event(1'b1);
      end
    join
    settle();
    read_expect(DONE_COUNT, 32'(done_events));
    read_expect(FAIL_COUNT, 32'(fail_events));
  endtask

  // fabric reset in traffic: table and limit kept, the rest cleared
  task automatic test_fabric_reset();
    transfer_t list[$];
    write_expect(CTRL, 32'h1, OKAY);
    core_event(1'b0);
    for (int k = 0; k < 20; k++) begin
      list.push_back(read_of(TABLE + 12'(4*k), table_value(k)));
    end
    fork
      run(list);
      begin
        repeat (9) @(posedge clk);
        fabric_reset(4);
      end
    join_any
    disable fork;
    #0.1ns;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    list.delete();
    list.push_back(read_of(STATUS, 32'h3));
    list.push_back(read_of(CTRL, 32'h0));
    list.push_back(read_of(DONE_COUNT, 32'h0));
    run(list);
    check_level("fab_req after a fabric reset", fab_req, 1'b0);
    check_outputs("fabric reset");
    settle();

    // reset in the wait state of a table write leaves the entry alone
    list.delete();
    list.push_back(write_of(TABLE + 12'd20, 32'h0000_0909, OKAY_WAIT));
    fork
      run(list);
      begin
        @(negedge clk);
        while (!dut.check_pending) @(negedge clk);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    #0.1ns;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (4) @(posedge clk);
    #0.1ns;
    rst_n = 1'b1;
    settle();
    check_outputs("reset in a wait state");
    read_expect(TABLE + 12'd20, table_value(5));
  endtask

  initial begin
    void'($value$plusargs("gap=%d", gap_percent));
    rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    hready_hold = 1'b0;
    core_ack = 1'b0;
    core_in_use = 1'b0;
    core_done_req = 1'b0;
    core_fail_req = 1'b0;
    repeat (3) @(posedge clk);
    test_reset_values();
    test_table();
    test_data_errors();
    test_address_errors();
    test_enable();
    test_no_transfer();
    test_counters(5, 3);
    test_fabric_reset();
    test_counters(2, 0);
    if (errors == 0) begin
      $display("ahb_regs_tb PASS");
    end else begin
      $fatal(1, "ahb_regs_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "ahb_regs_tb FAIL: watchdog");
  end

endmodule
