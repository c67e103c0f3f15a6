--- a/tb/ldpc_decoder_tb.sv
+++ b/tb/ldpc_decoder_tb.sv
@@ -21,6 +21,9 @@
   localparam logic [11:0] LIMIT = 12'h008;
   localparam logic [11:0] DONE_COUNT = 12'h010;
   localparam logic [11:0] FAIL_COUNT = 12'h014;
+  localparam logic [11:0] SAMPLE = 12'h018;
+  localparam logic [11:0] DONE_SAMPLE = 12'h01c;
+  localparam logic [11:0] FAIL_SAMPLE = 12'h020;
   localparam logic [11:0] TABLE_BASE = 12'h100;
 
   localparam logic [31:0] STATUS_RESET = 32'h3;
@@ -283,7 +286,7 @@
   endfunction
 
   // a LIMIT or TABLE write takes exactly one wait state, any other transfer none
-  task automatic run_transfers();
+  task automatic serve_transfers();
     int address_index = 0;
     int data_index = -1;
     int wait_states = 0;
@@ -296,10 +299,9 @@
     logic resp_seen;
     logic [31:0] rdata_seen;
 
-    if (ahb_in_use) begin
-      fail("bench: two threads used the AHB master at once");
+    if (!ahb_in_use) begin
+      fail("bench: AHB transfers run without claiming the master");
     end
-    ahb_in_use = 1'b1;
     @(posedge fab_clk);
     present_address(0);
     while (data_index >= 0 || address_index < transfers.size()) begin
@@ -364,9 +366,31 @@
     ahb_in_use = 1'b0;
   endtask
 
+  // Every sequence runs in one process, which keeps the compiled bench small. The request is
+  // taken and answered within the caller's time step.
+  bit transfers_asked = 1'b0;
+
+  initial forever begin
+    wait (transfers_asked);
+    serve_transfers();
+    transfers_asked = 1'b0;
+  end
+
+  task automatic run_transfers();
+    transfers_asked = 1'b1;
+    wait (!transfers_asked);
+  endtask
+
+  // the sample thread shares the master, so a sequence is built only once the master is free
+  task automatic claim_bus();
+    while (ahb_in_use) @(posedge fab_clk);
+    ahb_in_use = 1'b1;
+    transfers.delete();
+  endtask
+
   task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                             output logic [31:0] rdata, output bit error);
-    transfers.delete();
+    claim_bus();
     transfers.push_back(make_transfer(write, addr, wdata, size));
     run_transfers();
     rdata = transfers[0].rdata;
@@ -420,7 +444,7 @@
   endfunction
 
   task automatic program_code(input int which, input int limit, input string what);
-    transfers.delete();
+    claim_bus();
     for (int k = 0; k < ENTRIES; k++) begin
       transfers.push_back(make_transfer(1'b1, TABLE_BASE + 12'(4 * k), table_entry(which, k)));
     end
@@ -440,7 +464,7 @@
   endtask
 
   task automatic check_code(input string what);
-    transfers.delete();
+    claim_bus();
     for (int k = 0; k < ENTRIES; k++) begin
       transfers.push_back(make_transfer(1'b0, TABLE_BASE + 12'(4 * k), 32'h0));
     end
@@ -478,6 +502,104 @@
     return 3 * decode_cycles(31);
   endfunction
 
+  // samples
+
+  // the sample registers as the bench expects them, and what every sample since the last fabric reset took
+  logic [31:0] done_sample_now = '0;
+  logic [31:0] fail_sample_now = '0;
+  longint done_sampled = 0;
+  longint fail_sampled = 0;
+  int samples_taken = 0;
+  int unsigned sample_state = 32'h3c6e_f372;
+
+  function automatic logic [11:0] probe_address(input int probe);
+    case (probe % 4)
+      0: return DONE_COUNT;
+      1: return FAIL_COUNT;
+      2: return DONE_SAMPLE;
+      default: return FAIL_SAMPLE;
+    endcase
+  endfunction
+
+  task automatic note_sample(input logic [31:0] done_value, input logic [31:0] fail_value);
+    done_sample_now = done_value;
+    fail_sample_now = fail_value;
+    done_sampled += done_value;
+    fail_sampled += fail_value;
+    samples_taken++;
+  endtask
+
+  // A sample with one register read in its data phase, where the read still shows the state
+  // before the sample edge. Events are at least 48 fabric cycles apart, so a counter read
+  // right after the sample holds at most the one increment that fell on the sample edge.
+  task automatic take_sample(input int probe, input string what);
+    logic [31:0] wanted;
+    claim_bus();
+    transfers.push_back(make_transfer(1'b1, SAMPLE, {31'(next_random(sample_state)), 1'(samples_taken)}));
+    transfers.push_back(make_transfer(1'b0, probe_address(probe), 32'h0));
+    transfers.push_back(make_transfer(1'b0, DONE_SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, FAIL_SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, DONE_COUNT, 32'h0));
+    transfers.push_back(make_transfer(1'b0, FAIL_COUNT, 32'h0));
+    transfers.push_back(make_transfer(1'b0, SAMPLE, 32'h0));
+    run_transfers();
+    foreach (transfers[i]) begin
+      if (transfers[i].error) begin
+        fail($sformatf("%s: %s of %h got ERROR", what, transfers[i].write ? "write" : "read", transfers[i].addr));
+        return;
+      end
+    end
+    case (probe % 4)
+      0: wanted = transfers[2].rdata;
+      1: wanted = transfers[3].rdata;
+      2: wanted = done_sample_now;
+      default: wanted = fail_sample_now;
+    endcase
+    if (transfers[1].rdata !== wanted) begin
+      fail($sformatf("%s: %h read in the data phase of SAMPLE returns %h, expected %h", what, probe_address(probe),
+                     transfers[1].rdata, wanted));
+    end
+    if (transfers[4].rdata > 1 || transfers[5].rdata > 1) begin
+      fail($sformatf("%s: DONE_COUNT %0d, FAIL_COUNT %0d right after the sample", what, transfers[4].rdata,
+                     transfers[5].rdata));
+    end
+    if (transfers[6].rdata !== 32'h0) begin
+      fail($sformatf("%s: SAMPLE reads %h", what, transfers[6].rdata));
+    end
+    note_sample(transfers[2].rdata, transfers[3].rdata);
+  endtask
+
+  task automatic expect_samples(input logic [31:0] done_value, input logic [31:0] fail_value, input string what);
+    if (done_sample_now !== done_value || fail_sample_now !== fail_value) begin
+      fail($sformatf("%s: DONE_SAMPLE %0d, FAIL_SAMPLE %0d, expected %0d and %0d", what, done_sample_now,
+                     fail_sample_now, done_value, fail_value));
+    end
+  endtask
+
+  // samples at random times beside the test thread, from the end of the power-on checks
+  int sample_every = 0;
+  bit sampler_on = 1'b0;
+  bit sampler_busy = 1'b0;
+
+  initial begin
+    if ($value$plusargs("sample_every=%d", sample_every) && sample_every > 0) begin
+      while (!sampler_on) @(posedge fab_clk);
+      forever begin
+        repeat (sample_every / 2 + below(sample_state, sample_every)) @(posedge fab_clk);
+        if (sampler_on) begin
+          sampler_busy = 1'b1;
+          take_sample(below(sample_state, 4), "background sample");
+          sampler_busy = 1'b0;
+        end
+      end
+    end
+  end
+
+  task automatic stop_sampler();
+    sampler_on = 1'b0;
+    while (sampler_busy) @(posedge fab_clk);
+  endtask
+
   // resets
 
   realtime fab_reset_start = -1.0;
@@ -494,6 +616,10 @@
   task automatic assert_fab_reset();
     fab_rst_n = 1'b0;
     fab_reset_start = $realtime;
+    done_sample_now = '0;
+    fail_sample_now = '0;
+    done_sampled = 0;
+    fail_sampled = 0;
   endtask
 
   task automatic release_fab_reset();
@@ -1023,9 +1149,11 @@
     int done_high = 0;
     int fail_low = 0;
     int fail_high = 0;
+    longint done_total;
+    longint fail_total;
     bit sure;
 
-    transfers.delete();
+    claim_bus();
     transfers.push_back(make_transfer(1'b0, DONE_COUNT, 32'h0));
     transfers.push_back(make_transfer(1'b0, FAIL_COUNT, 32'h0));
     run_transfers();
@@ -1042,12 +1170,16 @@
         fail_low += int'(sure);
       end
     end
-    if (transfers[0].error || transfers[1].error || transfers[0].rdata < done_low || transfers[0].rdata > done_high
-        || transfers[1].rdata < fail_low || transfers[1].rdata > fail_high) begin
-      fail($sformatf("%s: DONE_COUNT %0d, FAIL_COUNT %0d, expected %0d to %0d and %0d to %0d", what,
-                     transfers[0].rdata, transfers[1].rdata, done_low, done_high, fail_low, fail_high));
+    done_total = done_sampled + transfers[0].rdata;
+    fail_total = fail_sampled + transfers[1].rdata;
+    if (transfers[0].error || transfers[1].error || done_total < done_low || done_total > done_high
+        || fail_total < fail_low || fail_total > fail_high) begin
+      fail($sformatf("%s: samples and DONE_COUNT %0d + %0d, FAIL_COUNT %0d + %0d, expected %0d to %0d and %0d to %0d",
+                     what, done_sampled, transfers[0].rdata, fail_sampled, transfers[1].rdata, done_low, done_high,
+                     fail_low, fail_high));
     end else begin
-      $display("counters %s: DONE_COUNT %0d, FAIL_COUNT %0d", what, transfers[0].rdata, transfers[1].rdata);
+      $display("counters %s: samples and DONE_COUNT %0d + %0d, FAIL_COUNT %0d + %0d, %0d samples", what,
+               done_sampled, transfers[0].rdata, fail_sampled, transfers[1].rdata, samples_taken);
     end
   endtask
 
@@ -1087,13 +1219,20 @@
     expect_register(CTRL, 32'h0, "reset value");
     expect_register(DONE_COUNT, 32'h0, "reset value");
     expect_register(FAIL_COUNT, 32'h0, "reset value");
+    expect_register(DONE_SAMPLE, 32'h0, "reset value");
+    expect_register(FAIL_SAMPLE, 32'h0, "reset value");
+    expect_register(SAMPLE, 32'h0, "read of SAMPLE");
     wait_status(STATUS_IDLE, 16, "idle after reset");
+    sampler_on = 1'b1;
   endtask
 
   task automatic finish_run();
     wait_drained("end of run");
+    stop_sampler();
     wait_fab(100);
     check_counters("at the end");
+    take_sample(samples_taken, "last sample");
+    check_counters("after the last sample");
     ahb_write(CTRL, 32'h0);
     wait_writable("idle at the end");
     if (codewords_checked == 0) begin
@@ -1202,6 +1341,35 @@
     ready_mode = READY_ALWAYS;
 
     wait_drained("core reset");
+    stop_sampler();
+    send(case_first[0]);
+    wait_drained("before the sample in a core reset");
+    wait_fab(40);
+    sample_in_core_reset(samples_taken, "sample in a core reset");
+    if (done_sample_now == 0) begin
+      fail("core reset: nothing counted before the sample in a core reset");
+    end
+  endtask
+
+  // the core domain held in reset over a whole sample, and a core reset after it that leaves the samples alone
+  task automatic sample_in_core_reset(input int probe, input string what);
+    logic [31:0] done_value;
+    logic [31:0] fail_value;
+    @(posedge core_clk);
+    #(core_period * fraction());
+    assert_core_reset();
+    take_sample(probe, what);
+    repeat (RESET_CYCLES) @(posedge core_clk);
+    #(core_period * fraction());
+    core_rst_n = 1'b1;
+    done_value = done_sample_now;
+    fail_value = fail_sample_now;
+    pulse_core_reset();
+    wait_core(10);
+    expect_register(DONE_SAMPLE, done_value, {what, ", then a core reset"});
+    expect_register(FAIL_SAMPLE, fail_value, {what, ", then a core reset"});
+    expect_register(DONE_COUNT, 32'h0, {what, ", then a core reset"});
+    expect_register(FAIL_COUNT, 32'h0, {what, ", then a core reset"});
   endtask
 
   // fabric reset while one codeword decodes and the next waits loaded
@@ -1261,12 +1429,28 @@
     ahb_write(CTRL, 32'h1);
     wait_drained("fabric reset");
     check_counters("after the codewords that waited");
+    take_sample(0, "before the idle fabric resets");
+    if (done_sample_now == 0) begin
+      fail("fabric reset: nothing counted before the idle fabric resets");
+    end
 
-    // fabric resets while idle, with a table write and then an enable in the first cycle after
+    // fabric resets while idle, with a table write, a sample and then an enable in the first cycle after
     start_fab_reset(0);
     while (fab_rst_n !== 1'b0) @(posedge fab_clk);
     ahb_write(TABLE_BASE + 12'h0cc, table_now[51]);
     finish_resets();
+    expect_register(DONE_SAMPLE, 32'h0, "after a fabric reset");
+    expect_register(FAIL_SAMPLE, 32'h0, "after a fabric reset");
+    ahb_write(CTRL, 32'h1);
+    send(case_first[0]);
+    wait_drained("before the sample after a fabric reset");
+    wait_fab(40);
+    take_sample(1, "before the fabric reset");
+    start_fab_reset(0);
+    while (fab_rst_n !== 1'b0) @(posedge fab_clk);
+    take_sample(2, "in the first cycle after a fabric reset");
+    finish_resets();
+    expect_samples(32'h0, 32'h0, "sample in the first cycle after a fabric reset");
     start_fab_reset(0);
     while (fab_rst_n !== 1'b0) @(posedge fab_clk);
     ahb_write(CTRL, 32'h1);
@@ -1482,7 +1666,7 @@
     @(posedge fab_clk);
     release_delay = delay;
     release_busy = 1'b1;
-    transfers.delete();
+    claim_bus();
     transfers.push_back(make_transfer(1'b1, CTRL, 32'h0));
     for (int k = 0; k < 4; k++) begin
       transfers.push_back(make_transfer(1'b1, TABLE_BASE + 12'(4 * (first_entry + k)), disturbed(first_entry + k)));
@@ -1512,7 +1696,7 @@
     table_open = 1'b1;
     wait_core(decode_cycles(case_limit[0]));
     table_open = 1'b0;
-    transfers.delete();
+    claim_bus();
     for (int k = 0; k < 4; k++) begin
       transfers.push_back(make_transfer(1'b1, TABLE_BASE + 12'(4 * (first_entry + k)), table_now[first_entry + k]));
     end
@@ -1675,8 +1859,8 @@
     logic [31:0] value;
     logic [31:0] shadow [ENTRIES];
     bit error;
-    logic [11:0] unmapped [] = '{12'h00c, 12'h018, 12'h01c, 12'h020, 12'h0fc, 12'h220, 12'h224, 12'h300, 12'h400,
-                                 12'h800, 12'hffc};
+    logic [11:0] unmapped [] = '{12'h00c, 12'h024, 12'h028, 12'h040, 12'h07c, 12'h0fc, 12'h220, 12'h224, 12'h300,
+                                 12'h400, 12'h800, 12'hffc};
 
     load_case(0, "lownoise");
 
@@ -1709,6 +1893,8 @@
     ahb_write(STATUS, 32'h0, 1'b1);
     ahb_write(DONE_COUNT, 32'h5, 1'b1);
     ahb_write(FAIL_COUNT, 32'h5, 1'b1);
+    ahb_write(DONE_SAMPLE, 32'h5, 1'b1);
+    ahb_write(FAIL_SAMPLE, 32'h5, 1'b1);
     for (int size = 0; size < 8; size++) begin
       if (size != 2) begin
         access_refused(1'b1, CTRL, 32'h1, 3'(size));
@@ -1740,7 +1926,7 @@
     expect_register(CTRL, 32'h0, "after transfers not taken");
 
     // back to back: write then read of one address, an error followed by a held read
-    transfers.delete();
+    claim_bus();
     transfers.push_back(make_transfer(1'b1, LIMIT, 32'h9));
     transfers.push_back(make_transfer(1'b0, LIMIT, 32'h0));
     transfers.push_back(make_transfer(1'b1, TABLE_BASE + 12'h008, 32'h0000_0a11));
@@ -1767,7 +1953,7 @@
     // protected writes right after enable, while enabled, and while a codeword decodes after
     // enable is cleared
     program_code(0, case_limit[0], "lownoise");
-    transfers.delete();
+    claim_bus();
     transfers.push_back(make_transfer(1'b1, CTRL, 32'h1));
     transfers.push_back(make_transfer(1'b1, LIMIT, 32'h2));
     transfers.push_back(make_transfer(1'b1, TABLE_BASE + 12'h020, disturbed(8)));
@@ -1798,6 +1984,70 @@
     ahb_write(CTRL, 32'h1);
     send(case_first[0]);
     wait_drained("ahb");
+    wait_fab(40);
+    refused_sample_accesses();
+  endtask
+
+  // with a count standing, no refused access to the sample registers may sample, clear or change them
+  task automatic refused_sample_accesses();
+    logic [31:0] count;
+
+    ahb_read(DONE_COUNT, count);
+    if (count == 0) begin
+      fail("refused sample accesses: no codeword was counted before them");
+    end
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        access_refused(1'b1, SAMPLE, 32'h1, 3'(size));
+        access_refused(1'b0, SAMPLE, 32'h0, 3'(size));
+        access_refused(1'b1, DONE_SAMPLE, 32'h0, 3'(size));
+        access_refused(1'b0, DONE_SAMPLE, 32'h0, 3'(size));
+        access_refused(1'b1, FAIL_SAMPLE, 32'h0, 3'(size));
+        access_refused(1'b0, FAIL_SAMPLE, 32'h0, 3'(size));
+      end
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      access_refused(1'b1, SAMPLE + 12'(offset), 32'h1, 3'd2);
+      access_refused(1'b0, SAMPLE + 12'(offset), 32'h0, 3'd2);
+      access_refused(1'b1, DONE_SAMPLE + 12'(offset), 32'h0, 3'd2);
+      access_refused(1'b0, DONE_SAMPLE + 12'(offset), 32'h0, 3'd2);
+      access_refused(1'b1, FAIL_SAMPLE + 12'(offset), 32'h0, 3'd2);
+      access_refused(1'b0, FAIL_SAMPLE + 12'(offset), 32'h0, 3'd2);
+      access_refused(1'b1, DONE_COUNT + 12'(offset), 32'h0, 3'd2);
+    end
+    ahb_write(DONE_COUNT, 32'h0, 1'b1);
+    ahb_write(FAIL_COUNT, 32'h0, 1'b1);
+    ahb_write(DONE_SAMPLE, count, 1'b1);
+    ahb_write(FAIL_SAMPLE, 32'h1, 1'b1);
+    expect_register(DONE_COUNT, count, "after refused sample accesses");
+    expect_register(DONE_SAMPLE, 32'h0, "after refused sample accesses");
+    expect_register(FAIL_SAMPLE, 32'h0, "after refused sample accesses");
+    expect_register(SAMPLE, 32'h0, "after refused sample accesses");
+
+    // an ERROR between a sample and the reads of its registers, and a refused write of each sample register
+    claim_bus();
+    transfers.push_back(make_transfer(1'b1, SAMPLE, 32'h0, 3'd1));
+    transfers.push_back(make_transfer(1'b0, DONE_COUNT, 32'h0));
+    transfers.push_back(make_transfer(1'b1, SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b1, DONE_SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, DONE_SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b1, FAIL_SAMPLE, 32'h7));
+    transfers.push_back(make_transfer(1'b0, DONE_COUNT, 32'h0));
+    transfers.push_back(make_transfer(1'b1, 12'h024, 32'h0));
+    transfers.push_back(make_transfer(1'b0, DONE_SAMPLE, 32'h0));
+    run_transfers();
+    if (!transfers[0].error || transfers[1].error || transfers[1].rdata !== count || transfers[2].error
+        || !transfers[3].error || transfers[4].error || transfers[4].rdata !== count || !transfers[5].error
+        || transfers[6].error || transfers[6].rdata !== 32'h0 || !transfers[7].error || transfers[8].error
+        || transfers[8].rdata !== count) begin
+      foreach (transfers[i]) begin
+        $display("  %s %h: %s %h", transfers[i].write ? "write" : "read", transfers[i].addr,
+                 transfers[i].error ? "ERROR" : "OKAY", transfers[i].rdata);
+      end
+      fail("sample among refused transfers: wrong response or data");
+    end
+    note_sample(count, 32'h0);
+    expect_register(FAIL_SAMPLE, 32'h0, "after the sample among refused transfers");
   endtask
 
   task automatic access_refused(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
@@ -1829,6 +2079,355 @@
     end
   endtask
 
+  // samples alone and with a register read in their data phase, back to back, in and after each reset, and
+  // swept across the done and fail increments of single codewords
+  task automatic run_sample();
+    int first;
+    int rise;
+    int lead;
+    int center;
+    int trial = 0;
+    int span = 5;
+    string places [3] = '{"before", "on", "after"};
+    void'($value$plusargs("sweep_span=%d", span));
+
+    load_case(0, "mixed");
+    load_case(1, "workload");
+    first = case_first[0];
+    if (!unconverged(first + 1) || !unconverged(first + 4) || !unconverged(first + 6) || unconverged(first)
+        || unconverged(first + 3)) begin
+      fail("sample: the mixed case does not fail on codewords 1, 4 and 6 alone");
+      return;
+    end
+    for (int n = case_first[1]; n < case_first[1] + case_count[1]; n++) begin
+      if (!unconverged(n)) begin
+        fail("sample: a codeword of the workload case converges");
+        return;
+      end
+    end
+    start_code(0, case_limit[0], "sample");
+
+    // quiet samples
+    send(first + 1);
+    send(first);
+    settle("first sample");
+    expect_register(DONE_COUNT, 32'd2, "before the first sample");
+    expect_register(FAIL_COUNT, 32'd1, "before the first sample");
+    take_sample(0, "first sample");
+    expect_samples(32'd2, 32'd1, "first sample");
+    expect_register(DONE_SAMPLE, 32'd2, "after the first sample");
+    expect_register(FAIL_SAMPLE, 32'd1, "after the first sample");
+    expect_register(DONE_COUNT, 32'd0, "after the first sample");
+    expect_register(FAIL_COUNT, 32'd0, "after the first sample");
+    expect_register(SAMPLE, 32'd0, "after the first sample");
+    take_sample(3, "sample with no events");
+    expect_samples(32'd0, 32'd0, "sample with no events");
+    send(first + 6);
+    send(first + 4);
+    settle("sample of two failures");
+    take_sample(1, "sample of two failures");
+    expect_samples(32'd2, 32'd2, "sample of two failures");
+    send(first + 3);
+    settle("sample of one success");
+    take_sample(2, "sample of one success");
+    expect_samples(32'd1, 32'd0, "sample of one success");
+    expect_register(CTRL, 32'h1, "after the quiet samples");
+
+    // back to back, where the first sample shows only in the cycle between the two sample edges
+    send(first + 1);
+    send(first);
+    settle("back-to-back samples");
+    claim_bus();
+    transfers.push_back(make_transfer(1'b1, SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b1, SAMPLE, 32'hffff_ffff));
+    transfers.push_back(make_transfer(1'b0, DONE_SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, FAIL_SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, DONE_COUNT, 32'h0));
+    transfers.push_back(make_transfer(1'b0, FAIL_COUNT, 32'h0));
+    transfers.push_back(make_transfer(1'b0, DONE_SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, SAMPLE, 32'h0));
+    run_transfers();
+    expect_sequence('{0, 0, 2, 0, 0, 0, 0, 0}, "back-to-back samples");
+    note_sample(32'd2, 32'd1);
+    note_sample(32'd0, 32'd0);
+    send(first + 4);
+    settle("back-to-back samples, fail first");
+    claim_bus();
+    transfers.push_back(make_transfer(1'b1, SAMPLE, 32'h1));
+    transfers.push_back(make_transfer(1'b1, SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, FAIL_SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, DONE_SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, FAIL_COUNT, 32'h0));
+    transfers.push_back(make_transfer(1'b0, DONE_COUNT, 32'h0));
+    transfers.push_back(make_transfer(1'b0, FAIL_SAMPLE, 32'h0));
+    run_transfers();
+    expect_sequence('{0, 0, 1, 0, 0, 0, 0, 0}, "back-to-back samples, fail first");
+    note_sample(32'd1, 32'd1);
+    note_sample(32'd0, 32'd0);
+
+    // a sample right after a CTRL write, and CTRL read in the sample's data phase
+    send(first + 3);
+    settle("sample after a CTRL write");
+    claim_bus();
+    transfers.push_back(make_transfer(1'b1, CTRL, 32'h1));
+    transfers.push_back(make_transfer(1'b1, SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, CTRL, 32'h0));
+    transfers.push_back(make_transfer(1'b0, DONE_SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, DONE_COUNT, 32'h0));
+    transfers.push_back(make_transfer(1'b1, CTRL, 32'h1));
+    transfers.push_back(make_transfer(1'b1, SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, DONE_SAMPLE, 32'h0));
+    run_transfers();
+    expect_sequence('{0, 0, 1, 1, 0, 0, 0, 1}, "sample after a CTRL write");
+    note_sample(32'd1, 32'd0);
+    note_sample(32'd0, 32'd0);
+
+    // in a core reset, and with a fabric reset in the data phase and in the first cycle after one
+    send(first + 1);
+    send(first);
+    settle("sample in a core reset");
+    sample_in_core_reset(1, "sample in a core reset");
+    expect_samples(32'd2, 32'd1, "sample in a core reset");
+    send(first + 4);
+    settle("fabric reset in a sample");
+    sample_into_fab_reset();
+    expect_register(DONE_SAMPLE, 32'h0, "fabric reset in the data phase of a sample");
+    expect_register(FAIL_SAMPLE, 32'h0, "fabric reset in the data phase of a sample");
+    expect_register(DONE_COUNT, 32'h0, "fabric reset in the data phase of a sample");
+    expect_register(FAIL_COUNT, 32'h0, "fabric reset in the data phase of a sample");
+    expect_register(CTRL, 32'h0, "fabric reset in the data phase of a sample");
+    ahb_write(CTRL, 32'h1);
+    send(first + 1);
+    settle("sample before a fabric reset");
+    take_sample(2, "sample before a fabric reset");
+    expect_samples(32'd1, 32'd1, "sample before a fabric reset");
+    send(first + 6);
+    settle("sample after a fabric reset");
+    start_fab_reset(0);
+    while (fab_rst_n !== 1'b0) @(posedge fab_clk);
+    take_sample(3, "sample in the first cycle after a fabric reset");
+    finish_resets();
+    expect_samples(32'd0, 32'd0, "sample in the first cycle after a fabric reset");
+    ahb_write(CTRL, 32'h1);
+    check_counters("after the reset samples");
+
+    // the sweep, centred where the done count rises in a train of reads
+    start_code(1, case_limit[1], "sample sweep");
+    sample_calibration(case_first[1], rise);
+    if (rise < 0) begin
+      fail("sample sweep: DONE_COUNT did not rise within 40 fabric cycles of dec_ready");
+      return;
+    end
+    lead = rise < 1 ? 2 : rise + 1;
+    center = int'(real'(lead + 2 - rise) * fab_period / core_period);
+    $display("sample sweep: DONE_COUNT rises %0d fabric cycles after dec_ready", rise);
+    $display("sample sweep: %0d reads before the sample, dec_ready %0d to %0d core cycles into them", lead,
+             center - span, center + span);
+    for (int delay = center - span; delay <= center + span; delay++) begin
+      for (int probe = 0; probe < 2; probe++) begin
+        if (delay >= 0) begin
+          sample_trial(case_first[1] + trial % case_count[1], lead, delay, probe);
+          trial++;
+        end
+      end
+    end
+    for (int counter = 0; counter < 2; counter++) begin
+      for (int place = 0; place < 3; place++) begin
+        $display("sample sweep: %s increment %s the sample edge in %0d trials", counter == 0 ? "done" : "fail",
+                 places[place], sweep_seen[counter][place]);
+        if (sweep_seen[counter][place] == 0) begin
+          fail($sformatf("sample sweep: no %s increment fell %s the sample edge", counter == 0 ? "done" : "fail",
+                         places[place]));
+        end
+      end
+    end
+  endtask
+
+  function automatic bit unconverged(input int codeword);
+    return !expect_beats[codeword * OUT_BEATS + OUT_BEATS - 1][8];
+  endfunction
+
+  task automatic settle(input string what);
+    wait_drained(what);
+    wait_fab(40);
+  endtask
+
+  // every transfer OKAY, and the reads as given
+  task automatic expect_sequence(input logic [31:0] wanted [8], input string what);
+    bit wrong = 1'b0;
+    foreach (transfers[i]) begin
+      wrong |= transfers[i].error || (!transfers[i].write && transfers[i].rdata !== wanted[i]);
+    end
+    if (wrong) begin
+      foreach (transfers[i]) begin
+        $display("  %s %h: %s %h", transfers[i].write ? "write" : "read", transfers[i].addr,
+                 transfers[i].error ? "ERROR" : "OKAY", transfers[i].rdata);
+      end
+      fail($sformatf("%s: wrong response or data", what));
+    end
+  endtask
+
+  // a SAMPLE write whose data phase a fabric reset cuts short
+  task automatic sample_into_fab_reset();
+    claim_bus();
+    @(posedge fab_clk);
+    ahb_hsel <= #DRIVE_DELAY 1'b1;
+    ahb_htrans <= #DRIVE_DELAY HTRANS_NONSEQ;
+    ahb_haddr <= #DRIVE_DELAY SAMPLE;
+    ahb_hwrite <= #DRIVE_DELAY 1'b1;
+    ahb_hsize <= #DRIVE_DELAY 3'd2;
+    @(negedge fab_clk);
+    if (ahb_hready !== 1'b1) begin
+      fail("fabric reset in a sample: the slave was not ready");
+    end
+    @(posedge fab_clk);
+    ahb_data_phase = 1'b1;
+    ahb_hsel <= #DRIVE_DELAY 1'b0;
+    ahb_htrans <= #DRIVE_DELAY HTRANS_IDLE;
+    ahb_hwdata <= #DRIVE_DELAY 32'h1;
+    #(fab_period * fraction());
+    assert_fab_reset();
+    ahb_data_phase = 1'b0;
+    ahb_in_use = 1'b0;
+    repeat (RESET_CYCLES) @(posedge fab_clk);
+    #(fab_period * fraction());
+    release_fab_reset();
+  endtask
+
+  // The status beat of a trial waits for dec_ready, which returns some core cycles after a
+  // fabric edge. Both counters increment about one handshake after the status beat is sent.
+  task automatic hold_status(input int codeword, input string what);
+    longint start;
+    ready_mode = READY_UNTIL_STATUS;
+    send(codeword);
+    start = core_edges;
+    while (!(ready_mode == READY_NEVER && hold_pending)) begin
+      @(posedge core_clk);
+      if (core_edges - start > longest_wait()) begin
+        fail($sformatf("%s: the status beat was never held", what));
+        return;
+      end
+    end
+    @(posedge fab_clk);
+  endtask
+
+  task automatic release_status(input int delay);
+    repeat (delay) @(posedge core_clk);
+    ready_mode = READY_ALWAYS;
+  endtask
+
+  // a train of DONE_COUNT reads from the first fabric edge after dec_ready returns
+  task automatic sample_calibration(input int codeword, output int rise);
+    logic [31:0] start;
+    ahb_read(DONE_COUNT, start);
+    hold_status(codeword, "sample calibration");
+    claim_bus();
+    repeat (40) transfers.push_back(make_transfer(1'b0, DONE_COUNT, 32'h0));
+    fork
+      release_status(0);
+      run_transfers();
+    join
+    rise = -1;
+    foreach (transfers[i]) begin
+      if (rise < 0 && transfers[i].rdata !== start) begin
+        rise = i;
+      end
+    end
+    settle("sample calibration");
+  endtask
+
+  // A sample in a train of counter reads, with dec_ready released some core cycles into the
+  // train. The probed counter is read in the sample's data phase and in the cycle after the
+  // sample edge, which shows whether its increment fell before, on or after that edge.
+  int sweep_seen [2][3];
+
+  task automatic sample_trial(input int codeword, input int lead, input int delay, input int probe);
+    int beats = status_time.size();
+    int other = 1 - probe;
+    int place;
+    logic [31:0] start [2];
+    logic [31:0] taken [2];
+    logic [31:0] left [2];
+    logic [31:0] early [2];
+    logic [31:0] before_edge;
+    logic [31:0] after_edge;
+    int events [2];
+    string names [2] = '{"DONE", "FAIL"};
+    string places [3] = '{"before", "on", "after"};
+    string text;
+
+    claim_bus();
+    transfers.push_back(make_transfer(1'b0, DONE_COUNT, 32'h0));
+    transfers.push_back(make_transfer(1'b0, FAIL_COUNT, 32'h0));
+    run_transfers();
+    start[0] = transfers[0].rdata;
+    start[1] = transfers[1].rdata;
+    hold_status(codeword, "sample trial");
+
+    claim_bus();
+    for (int i = 0; i < lead; i++) begin
+      transfers.push_back(make_transfer(1'b0, probe_address((lead - i) % 2), 32'h0));
+    end
+    transfers.push_back(make_transfer(1'b1, SAMPLE, next_random(sample_state)));
+    transfers.push_back(make_transfer(1'b0, probe_address(probe), 32'h0));
+    transfers.push_back(make_transfer(1'b0, probe_address(probe), 32'h0));
+    transfers.push_back(make_transfer(1'b0, probe_address(other), 32'h0));
+    transfers.push_back(make_transfer(1'b0, DONE_SAMPLE, 32'h0));
+    transfers.push_back(make_transfer(1'b0, FAIL_SAMPLE, 32'h0));
+    fork
+      release_status(delay);
+      run_transfers();
+    join
+    foreach (transfers[i]) begin
+      if (transfers[i].error) begin
+        fail($sformatf("sample trial: %s of %h got ERROR", transfers[i].write ? "write" : "read", transfers[i].addr));
+      end
+    end
+    early[0] = transfers[lead - 2].rdata;
+    early[1] = transfers[lead - 1].rdata;
+    before_edge = transfers[lead + 1].rdata;
+    after_edge = transfers[lead + 2].rdata;
+    taken[0] = transfers[lead + 4].rdata;
+    taken[1] = transfers[lead + 5].rdata;
+    wait_status_beats(beats + 1, "sample trial");
+    events[0] = 1;
+    events[1] = int'(status_failed[beats]);
+    wait_fab(40);
+    claim_bus();
+    transfers.push_back(make_transfer(1'b0, DONE_COUNT, 32'h0));
+    transfers.push_back(make_transfer(1'b0, FAIL_COUNT, 32'h0));
+    run_transfers();
+    left[0] = transfers[0].rdata;
+    left[1] = transfers[1].rdata;
+    note_sample(taken[0], taken[1]);
+
+    // every event in exactly one interval, and the sample as the data-phase read saw the counter
+    text = $sformatf("sample trial with dec_ready %0d core cycles into %0d reads", delay, lead);
+    for (int counter = 0; counter < 2; counter++) begin
+      if (64'(taken[counter]) + 64'(left[counter]) != 64'(start[counter]) + 64'(events[counter])
+          || (taken[counter] !== start[counter] && 64'(taken[counter]) != 64'(start[counter]) + 64'(events[counter]))
+          || early[counter] < start[counter] || early[counter] > taken[counter]) begin
+        fail($sformatf("%s: %s_COUNT %0d before, %0d events, %0d early, sample %0d, count %0d after", text,
+                       names[counter], start[counter], events[counter], early[counter], taken[counter],
+                       left[counter]));
+      end
+    end
+    if (before_edge !== taken[probe]) begin
+      fail($sformatf("%s: %s_COUNT read in the data phase of SAMPLE is %0d, the sample %0d", text, names[probe],
+                     before_edge, taken[probe]));
+    end
+    if (events[probe] == 0) begin
+      return;
+    end
+    place = taken[probe] != start[probe] ? 0 : after_edge != 0 ? 1 : 2;
+    if (place == 1 && after_edge !== 32'd1 || place != 1 && after_edge !== 32'd0) begin
+      fail($sformatf("%s: %s_COUNT reads %0d right after the sample edge", text, names[probe], after_edge));
+    end
+    sweep_seen[probe][place]++;
+    $display("%s: %s increment %s the sample edge, %s %s", text, names[probe], places[place], names[other],
+             taken[other] != start[other] ? places[0] : "on or after");
+  endtask
+
   // early and missing sd_last, and core resets with the source running on
   task automatic run_framing();
     load_case(0, "lownoise");
@@ -1896,6 +2495,7 @@
       main_state = main_state ^ (seed * 32'h9e37_79b9);
       source_state = source_state ^ (seed * 32'h85eb_ca6b);
       sink_state = sink_state ^ (seed * 32'hc2b2_ae35);
+      sample_state = sample_state ^ (seed * 32'h27d4_eb2f);
     end
     power_on();
     case (test)
@@ -1907,11 +2507,18 @@
         run_simple("ties");
         run_simple("extremes");
       end
+      "vectors": begin
+        run_simple("hazard");
+        run_simple("ties");
+        run_simple("extremes");
+        run_simple("deviations");
+      end
       "core_reset": run_core_reset();
       "fabric_reset": run_fabric_reset();
       "reset_sweep": run_reset_sweep();
       "retable": run_retable();
       "ahb": run_ahb();
+      "sample": run_sample();
       "framing": run_framing();
       "handoff": run_handoff();
       default: fail({"unknown test ", test});
