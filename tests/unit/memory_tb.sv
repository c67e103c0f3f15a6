module memory_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  always #500ps clk = ~clk;

  int errors = 0;
  int collide = 0;
  logic unknown_probe = 1'bx;
  bit four_state;

  // kit register file model, driven directly
  logic        rf_ren;
  logic [5:0]  rf_raddr;
  logic        rf_wen;
  logic [5:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic [63:0] rf_wmask;
  logic [63:0] rf_rdata;
  logic [63:0] rf_expect [64];

  fakeregfile_64x64 u_regfile (
    .rclk(clk),
    .wclk(clk),
    .rdata_out(rf_rdata),
    .ren_in(rf_ren),
    .raddr_in(rf_raddr),
    .wen_in(rf_wen),
    .waddr_in(rf_waddr),
    .wdata_in(rf_wdata),
    .wmask_in(rf_wmask)
  );

  // kit single-port model, driven directly
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic [127:0] ram_expect [256];

  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(ram_rdata)
  );

  // wrappers with two requesters a port
  logic [1:0]   w64_read_valid;
  logic [11:0]  w64_read_addr;
  logic [63:0]  w64_read_data;
  logic [1:0]   w64_write_valid;
  logic [11:0]  w64_write_addr;
  logic [127:0] w64_write_data;
  logic [63:0]  w64_expect [64];

  sram_64x64_1r1w #(
    .READERS(2),
    .WRITERS(2)
  ) u_sram64 (
    .clk(clk),
    .read_valid(w64_read_valid),
    .read_addr(w64_read_addr),
    .read_data(w64_read_data),
    .write_valid(w64_write_valid),
    .write_addr(w64_write_addr),
    .write_data(w64_write_data)
  );

  logic         w256_write_valid;
  logic [7:0]   w256_write_addr;
  logic [127:0] w256_write_data;
  logic [1:0]   w256_read_valid;
  logic [15:0]  w256_read_addr;
  logic [127:0] w256_read_data;
  logic [127:0] w256_expect [256];

  sram_256x128 #(
    .READERS(2)
  ) u_sram256 (
    .clk(clk),
    .write_valid(w256_write_valid),
    .write_addr(w256_write_addr),
    .write_data(w256_write_data),
    .read_valid(w256_read_valid),
    .read_addr(w256_read_addr),
    .read_data(w256_read_data)
  );

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic check64(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h want %h", what, got, want);
      errors++;
    end
  endtask

  task automatic check128(input string what, input logic [127:0] got, input logic [127:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h want %h", what, got, want);
      errors++;
    end
  endtask

  task automatic idle_all();
    rf_ren = 1'b0;
    rf_wen = 1'b0;
    ram_ce = 1'b0;
    ram_we = 1'b0;
    w64_read_valid = '0;
    w64_write_valid = '0;
    w256_write_valid = 1'b0;
    w256_read_valid = '0;
  endtask

  // register file: full writes, masked writes, read during write, idle hold
  task automatic test_regfile();
    logic [63:0] previous;
    logic [5:0]  address;
    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      rf_wen = 1'b1;
      rf_waddr = 6'(a);
      rf_wdata = random64();
      rf_wmask = '1;
      rf_expect[a] = rf_wdata;
    end
    @(negedge clk);
    rf_wen = 1'b0;
    previous = rf_rdata;
    for (int n = 0; n < 400; n++) begin
      @(negedge clk);
      rf_ren = 1'b1;
      rf_raddr = 6'($urandom_range(63));
      rf_wen = $urandom_range(1) == 1;
      rf_waddr = ($urandom_range(3) == 0) ? rf_raddr : 6'($urandom_range(63));
      rf_wdata = random64();
      rf_wmask = random64() & random64();
      address = rf_raddr;
      #1ps;
      check64("regfile read data changes only at the edge", rf_rdata, previous);
      @(posedge clk);
      #1ps;
      previous = rf_rdata;
      check64("regfile read, old data on a same-cycle write", rf_rdata, rf_expect[address]);
      if (rf_wen) begin
        rf_expect[rf_waddr] = (rf_expect[rf_waddr] & ~rf_wmask) | (rf_wdata & rf_wmask);
      end
    end
    @(negedge clk);
    rf_ren = 1'b0;
    rf_wen = 1'b0;
    previous = rf_rdata;
    repeat (3) @(negedge clk);
    check64("regfile read data held while idle", rf_rdata, previous);
    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      rf_ren = 1'b1;
      rf_raddr = 6'(a);
      @(posedge clk);
      #1ps;
      check64("regfile final contents", rf_rdata, rf_expect[a]);
    end
    @(negedge clk);
    rf_ren = 1'b0;
  endtask

  // unknown address or enable, only where the simulator has four states
  task automatic test_regfile_unknown();
    @(negedge clk);
    rf_ren = 1'b1;
    rf_raddr = 6'bxx0000;
    @(posedge clk);
    #1ps;
    if (!$isunknown(rf_rdata)) begin
      $display("FAIL regfile read with an unknown address is not X");
      errors++;
    end
    @(negedge clk);
    rf_ren = 1'b0;
    rf_wen = 1'b1;
    rf_waddr = 6'bx;
    rf_wdata = '0;
    rf_wmask = 64'h0000_0000_0000_00ff;
    @(negedge clk);
    rf_wen = 1'b0;
    rf_ren = 1'b1;
    rf_raddr = 6'd9;
    @(posedge clk);
    #1ps;
    if (!$isunknown(rf_rdata[7:0]) || $isunknown(rf_rdata[63:8])) begin
      $display("FAIL regfile write with an unknown address corrupts %h", rf_rdata);
      errors++;
    end
    @(negedge clk);
    rf_ren = 1'b0;
  endtask

  // single-port model: write, read, idle hold, no read data in a write cycle
  task automatic test_ram();
    logic [127:0] previous;
    logic [7:0]   address;
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = 8'(a);
      ram_wdata = random128();
      ram_expect[a] = ram_wdata;
    end
    for (int n = 0; n < 400; n++) begin
      @(negedge clk);
      ram_ce = $urandom_range(3) != 0;
      ram_we = $urandom_range(2) == 0;
      ram_addr = 8'($urandom_range(255));
      ram_wdata = random128();
      address = ram_addr;
      previous = ram_rdata;
      @(posedge clk);
      #1ps;
      if (ram_ce && !ram_we) begin
        check128("ram read", ram_rdata, ram_expect[address]);
      end else if (!ram_ce) begin
        check128("ram read data held while idle", ram_rdata, previous);
      end else if (four_state && !$isunknown(ram_rdata)) begin
        $display("FAIL ram read data in a write cycle is not X");
        errors++;
      end
      if (ram_ce && ram_we) begin
        ram_expect[address] = ram_wdata;
      end
    end
    if (four_state) begin
      @(negedge clk);
      ram_ce = 1'b1;
      ram_we = 1'b0;
      ram_addr = 8'bx;
      @(posedge clk);
      #1ps;
      if (!$isunknown(ram_rdata)) begin
        $display("FAIL ram read with an unknown address is not X");
        errors++;
      end
    end
    @(negedge clk);
    ram_ce = 1'b0;
  endtask

  // wrappers: one-hot requests from either requester
  task automatic test_wrappers();
    int          reader;
    int          writer;
    logic [5:0]  address64;
    logic [7:0]  address256;
    bit          read64;
    bit          read256;
    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      writer = a % 2;
      w64_write_valid = 2'b01 << writer;
      w64_write_addr = '0;
      w64_write_addr[6*writer +: 6] = 6'(a);
      w64_write_data = {random64(), random64()};
      w64_expect[a] = w64_write_data[64*writer +: 64];
    end
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      w64_write_valid = '0;
      w256_write_valid = 1'b1;
      w256_write_addr = 8'(a);
      w256_write_data = random128();
      w256_expect[a] = w256_write_data;
    end
    for (int n = 0; n < 600; n++) begin
      @(negedge clk);
      reader = $urandom_range(1);
      read64 = $urandom_range(3) != 0;
      w64_read_valid = read64 ? 2'b01 << reader : 2'b00;
      w64_read_addr = 12'($urandom());
      address64 = w64_read_addr[6*reader +: 6];
      writer = $urandom_range(1);
      w64_write_valid = $urandom_range(1) ? 2'b01 << writer : 2'b00;
      w64_write_addr = 12'($urandom());
      w64_write_data = {random64(), random64()};
      read256 = $urandom_range(1) == 1;
      w256_write_valid = !read256 && $urandom_range(1) == 1;
      w256_write_addr = 8'($urandom_range(255));
      w256_write_data = random128();
      w256_read_valid = read256 ? 2'b01 << reader : 2'b00;
      w256_read_addr = 16'($urandom());
      address256 = w256_read_addr[8*reader +: 8];
      if (collide == 1 && n == 300) begin
        w64_read_valid = 2'b11;
      end
      if (collide == 2 && n == 300) begin
        w64_write_valid = 2'b11;
      end
      if (collide == 3 && n == 300) begin
        w256_write_valid = 1'b1;
        w256_read_valid = 2'b01;
      end
      if (collide == 4 && n == 300) begin
        w256_read_valid = 2'b11;
      end
      @(posedge clk);
      #1ps;
      if (read64) begin
        check64("64x64 wrapper read", w64_read_data, w64_expect[address64]);
      end
      if (read256) begin
        check128("256x128 wrapper read", w256_read_data, w256_expect[address256]);
      end
      if (w64_write_valid != 2'b00) begin
        w64_expect[w64_write_addr[6*writer +: 6]] = w64_write_data[64*writer +: 64];
      end
      if (w256_write_valid) begin
        w256_expect[w256_write_addr] = w256_write_data;
      end
    end
    @(negedge clk);
    idle_all();
  endtask

  initial begin
    void'($value$plusargs("collide=%d", collide));
    four_state = $isunknown(unknown_probe);
    idle_all();
    test_regfile();
    if (four_state) begin
      test_regfile_unknown();
    end
    test_ram();
    test_wrappers();
    repeat (2) @(negedge clk);
    if (errors == 0) begin
      $display("memory_tb PASS (four-state checks %s)", four_state ? "run" : "skipped");
    end else begin
      $fatal(1, "memory_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
