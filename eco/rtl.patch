--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -34,6 +34,9 @@
   localparam logic [9:0] WORD_LIMIT = 10'h002;
   localparam logic [9:0] WORD_DONE = 10'h004;
   localparam logic [9:0] WORD_FAIL = 10'h005;
+  localparam logic [9:0] WORD_SAMPLE = 10'h006;
+  localparam logic [9:0] WORD_DONE_SAMPLE = 10'h007;
+  localparam logic [9:0] WORD_FAIL_SAMPLE = 10'h008;
   localparam logic [9:0] WORD_TABLE = 10'h040;
 
   logic        enable;
@@ -45,6 +48,10 @@
   logic        fail_last;
   logic [31:0] done_count;
   logic [31:0] fail_count;
+  logic        done_event;
+  logic        fail_event;
+  logic [31:0] done_sample;
+  logic [31:0] fail_sample;
   logic        writable;
 
   logic        take;
@@ -62,6 +69,7 @@
   logic        response_ready;
   logic        response_error;
   logic        ctrl_pending;
+  logic        sample_pending;
   logic        check_pending;
   logic        check_limit;
   logic [6:0]  check_index;
@@ -115,21 +123,34 @@
 
   assign writable = ~enable & ~fab_req & ~ack_sync & ~busy_sync;
 
-  // event counters
+  // event counters and their samples
+  // a sample clears both counters, and an event on the sample edge is the first of the new interval
+  assign done_event = done_sync & ~done_last;
+  assign fail_event = fail_sync & ~fail_last;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       done_last <= 1'b1;
       fail_last <= 1'b1;
       done_count <= '0;
       fail_count <= '0;
+      done_sample <= '0;
+      fail_sample <= '0;
     end else begin
       done_last <= done_sync;
       fail_last <= fail_sync;
-      if (done_sync & ~done_last) begin
-        done_count <= done_count + 1'b1;
-      end
-      if (fail_sync & ~fail_last) begin
-        fail_count <= fail_count + 1'b1;
+      if (sample_pending) begin
+        done_sample <= done_count;
+        fail_sample <= fail_count;
+        done_count <= 32'(done_event);
+        fail_count <= 32'(fail_event);
+      end else begin
+        if (done_event) begin
+          done_count <= done_count + 1'b1;
+        end
+        if (fail_event) begin
+          fail_count <= fail_count + 1'b1;
+        end
       end
     end
   end
@@ -140,8 +161,10 @@
   assign index = 7'(word - WORD_TABLE);
   assign is_table = word >= WORD_TABLE && word < WORD_TABLE + 10'(ENTRIES);
   assign mapped = word == WORD_CTRL || word == WORD_STATUS || word == WORD_LIMIT
-               || word == WORD_DONE || word == WORD_FAIL || is_table;
-  assign read_only = word == WORD_STATUS || word == WORD_DONE || word == WORD_FAIL;
+               || word == WORD_DONE || word == WORD_FAIL || word == WORD_SAMPLE
+               || word == WORD_DONE_SAMPLE || word == WORD_FAIL_SAMPLE || is_table;
+  assign read_only = word == WORD_STATUS || word == WORD_DONE || word == WORD_FAIL
+                  || word == WORD_DONE_SAMPLE || word == WORD_FAIL_SAMPLE;
   assign bad = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || !mapped || (ahb_hwrite && read_only);
   assign guarded = ahb_hwrite && (word == WORD_LIMIT || is_table);
 
@@ -163,6 +186,9 @@
       WORD_LIMIT: read_value[4:0] = limit;
       WORD_DONE: read_value = done_count;
       WORD_FAIL: read_value = fail_count;
+      WORD_SAMPLE: read_value = '0;
+      WORD_DONE_SAMPLE: read_value = done_sample;
+      WORD_FAIL_SAMPLE: read_value = fail_sample;
       default: read_value[11:0] = {entry[9:6], 2'b00, entry[5:0]};
     endcase
   end
@@ -178,6 +204,7 @@
       response_error <= 1'b0;
       ahb_hrdata <= '0;
       ctrl_pending <= 1'b0;
+      sample_pending <= 1'b0;
       check_pending <= 1'b0;
       check_limit <= 1'b0;
       check_index <= '0;
@@ -196,6 +223,7 @@
       response_error <= 1'b0;
       ahb_hrdata <= '0;
       ctrl_pending <= 1'b0;
+      sample_pending <= 1'b0;
       if (take) begin
         if (bad) begin
           response_ready <= 1'b0;
@@ -206,7 +234,8 @@
           check_limit <= word == WORD_LIMIT;
           check_index <= index;
         end else if (ahb_hwrite) begin
-          ctrl_pending <= 1'b1;
+          ctrl_pending <= word == WORD_CTRL;
+          sample_pending <= word == WORD_SAMPLE;
         end else begin
           ahb_hrdata <= read_value;
         end
