diff -ruN a/rtl/dibbler_shf.sv b/rtl/dibbler_shf.sv
--- a/rtl/dibbler_shf.sv
+++ b/rtl/dibbler_shf.sv
@@ -239,6 +239,7 @@
     shf_bank u_bank (
       .clk           (clk),
       .rst_n         (core_rst_n),
+      .scan_en       (scan_en),
       .write_enable  (bank_write_enable[b / PAIRS]),
       .write_address (bank_write_address),
       .write_data    (pair_write_data[b % PAIRS]),
diff -ruN a/rtl/shf_bank.sv b/rtl/shf_bank.sv
--- a/rtl/shf_bank.sv
+++ b/rtl/shf_bank.sv
@@ -4,6 +4,7 @@
 (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          scan_en,
   input  logic                          write_enable,
   input  logic [MACRO_ADDRESS_BITS-1:0] write_address,
   input  logic [SLICE_BITS-1:0]         write_data,
@@ -28,6 +29,7 @@
   shf_sram u_sram_0 (
     .clk           (clk),
     .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .write_enable  (write_enable),
     .write_address (write_address),
     .write_data    (write_low),
@@ -40,6 +42,7 @@
   shf_sram u_sram_1 (
     .clk           (clk),
     .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .write_enable  (write_enable),
     .write_address (write_address),
     .write_data    (write_high),
diff -ruN a/rtl/shf_cmd_queue.sv b/rtl/shf_cmd_queue.sv
--- a/rtl/shf_cmd_queue.sv
+++ b/rtl/shf_cmd_queue.sv
@@ -88,7 +88,10 @@
     end
   end
 
-  assign cmd_ready = cmd_ready_q;
+  // cmd_ready_q is loaded in the cycle before the reset reaches the queue, so
+  // the reset itself holds cmd_ready low in the first cycle whose command the
+  // reset discards
+  assign cmd_ready = cmd_ready_q && rst_n;
 
   // Head command for the scheduler
   assign head_valid = waiting != 4'd0;
diff -ruN a/rtl/shf_config.sv b/rtl/shf_config.sv
--- a/rtl/shf_config.sv
+++ b/rtl/shf_config.sv
@@ -38,6 +38,7 @@
   logic                  start_pending_q;
   logic [COUNTERS-1:0]   clear_pending_q;
   logic                  profiles_valid_sync;
+  logic                  core_reset_seen_n;
   logic                  command_work;
   logic                  command_launch;
   logic                  command_request_q;
@@ -62,8 +63,12 @@
   logic                  command_request_sync;
   logic                  command_acknowledge_q;
   logic                  command_armed_q;
+  logic [5:0]            release_count_q;
+  logic                  release_done;
   logic                  command_accept;
   logic                  command_accepted_q;
+  logic [1:0]            command_commit_q;
+  logic                  command_apply;
   logic                  copy_enable;
   logic                  copy_clk;
   logic [PROFILES-1:0]   copy_format_q;
@@ -73,7 +78,6 @@
   logic                  profiles_valid_q;
   logic                  status_request_sync;
   logic                  status_acknowledge_q;
-  logic                  status_armed_q;
   logic                  status_capture;
   logic                  holding_enable;
   logic                  holding_clk;
@@ -139,7 +143,16 @@
     .sync_out (profiles_valid_sync)
   );
 
+  // Sample the core's reset
+  shf_sync u_core_reset_seen_sync (
+    .clk      (ring_clk),
+    .async_in (rst_n),
+    .sync_out (core_reset_seen_n)
+  );
+
   // Collect work for the next transfer
+  // A start or clear written while the core is in reset is dropped, and so is
+  // one still waiting behind an earlier transfer when the reset comes.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       profile_pending_q <= 1'b0;
@@ -147,8 +160,8 @@
       clear_pending_q <= '0;
     end else begin
       profile_pending_q <= (|profile_write) || (profile_pending_q && !command_launch);
-      start_pending_q <= start_write || (start_pending_q && !command_launch);
-      clear_pending_q <= clear_write | (clear_pending_q & {COUNTERS{!command_launch}});
+      start_pending_q <= core_reset_seen_n && (start_write || (start_pending_q && !command_launch));
+      clear_pending_q <= {COUNTERS{core_reset_seen_n}} & (clear_write | (clear_pending_q & {COUNTERS{!command_launch}}));
     end
   end
 
@@ -209,17 +222,26 @@
 
   assign command_accept = rst_n && ring_reset_seen_n && command_armed_q && command_request_sync && !command_acknowledge_q;
 
+  // Count the first cycles after a core reset
+  // The ring side sees a core reset up to four ring_clk cycles late and can
+  // launch a transfer meanwhile, also after a short reset has ended. The core
+  // arms only after 63 cycles out of reset, so such a transfer is acknowledged
+  // without being applied.
+  assign release_done = &release_count_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       command_acknowledge_q <= 1'b0;
       command_armed_q <= 1'b0;
       command_accepted_q <= 1'b0;
       profiles_valid_q <= 1'b0;
+      release_count_q <= '0;
     end else begin
       command_acknowledge_q <= command_request_sync;
-      command_armed_q <= ring_reset_seen_n && (command_armed_q || !command_request_sync);
+      command_armed_q <= ring_reset_seen_n && release_done && (command_armed_q || !command_request_sync);
       command_accepted_q <= command_accept;
       profiles_valid_q <= ring_reset_seen_n && (profiles_valid_q || command_accept);
+      release_count_q <= release_count_q + 6'(!release_done);
     end
   end
 
@@ -247,39 +269,44 @@
     end
   end
 
+  // Act on a start or clear three cycles after accepting it
+  // ring_reset_seen_n follows ring_rst_n up to three cycles late, so the wait
+  // lets a ring reset asserted before the accept still cancel the transfer.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      command_commit_q <= '0;
+    end else begin
+      command_commit_q <= {command_commit_q[0], command_accepted_q} & {2{ring_reset_seen_n}};
+    end
+  end
+
+  assign command_apply = command_commit_q[1] && ring_reset_seen_n;
+
   // Drive core outputs
   assign profile_format = copy_format_q;
   assign profile_saturate = copy_saturate_q;
   assign profiles_valid = profiles_valid_q;
-  assign bist_start = command_accepted_q && copy_start_q;
-  assign wait_clear = copy_clear_q & {COUNTERS{command_accepted_q}};
+  assign bist_start = command_apply && copy_start_q;
+  assign wait_clear = copy_clear_q & {COUNTERS{command_apply}};
 
   // Snapshot status on each new request
-  // A request already high when the core leaves reset may be copied by the
-  // ring at any moment, so it is acknowledged without a capture and the
-  // holding register keeps its last value.
+  // The core answers in reset as well, so a snapshot taken then holds the
+  // reset values and no ring read late in a long core reset, or after it,
+  // returns counts from before the reset.
   shf_sync u_status_request_sync (
     .clk      (clk),
     .async_in (status_request_q),
     .sync_out (status_request_sync)
   );
 
-  assign status_capture = rst_n && status_armed_q && status_request_sync && !status_acknowledge_q;
+  assign status_capture = status_request_sync && !status_acknowledge_q;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      status_acknowledge_q <= 1'b0;
-      status_armed_q <= 1'b0;
-    end else begin
-      status_acknowledge_q <= status_request_sync;
-      status_armed_q <= status_armed_q || !status_request_sync;
-    end
+    status_acknowledge_q <= status_request_sync;
   end
 
   // Load the holding register
-  // During reset it also follows the reset status, but only while no request
-  // is seen, because the ring may still be copying the previous snapshot.
-  assign holding_enable = status_capture || (!rst_n && !status_request_sync);
+  assign holding_enable = status_capture;
 
   shf_clock_gate u_holding_gate (
     .clk         (clk),
diff -ruN a/rtl/shf_scheduler.sv b/rtl/shf_scheduler.sv
--- a/rtl/shf_scheduler.sv
+++ b/rtl/shf_scheduler.sv
@@ -114,8 +114,11 @@
     end
   end
 
-  assign rf0_req = request_q[0];
-  assign rf1_req = request_q[1];
+  // request_q is loaded in the cycle before the reset reaches the scheduler,
+  // so the reset itself holds both requests low in the first cycle whose
+  // grants the reset discards
+  assign rf0_req = request_q[0] && rst_n;
+  assign rf1_req = request_q[1] && rst_n;
   assign rf0_addr = address0_q;
   assign rf1_addr = address1_q;
 
diff -ruN a/rtl/shf_sram.sv b/rtl/shf_sram.sv
--- a/rtl/shf_sram.sv
+++ b/rtl/shf_sram.sv
@@ -4,6 +4,7 @@
 (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          scan_en,
   input  logic                          write_enable,
   input  logic [MACRO_ADDRESS_BITS-1:0] write_address,
   input  logic [MACRO_BITS-1:0]         write_data,
@@ -17,10 +18,11 @@
   // Pick the port's address
   assign address = write_enable ? write_address : read_address;
 
+  // Hold the macro in scan shift, where the enables carry chain data
   fakeram7_64x256 u_macro (
     .clk     (clk),
-    .ce_in   (write_enable || read_enable),
-    .we_in   (write_enable),
+    .ce_in   ((write_enable || read_enable) && !scan_en),
+    .we_in   (write_enable && !scan_en),
     .addr_in (address),
     .wd_in   (write_data),
     .rd_out  (read_data)
