--- a/rtl/ilb_dec_port.sv
+++ b/rtl/ilb_dec_port.sv
@@ -232,7 +232,14 @@
   logic                   fifo_push;
   logic                   fifo_pop;
 
-  assign arriving_entry = {lane_data, meta_r3};
+  // Clamp -8 to -7 in each nibble of the lanes
+  logic [255:0] lane_clamped;
+
+  for (genvar n = 0; n < 64; n++) begin : g_clamp
+    assign lane_clamped[4*n +: 4] = (lane_data[4*n +: 4] == 4'b1000) ? 4'b1001 : lane_data[4*n +: 4];
+  end
+
+  assign arriving_entry = {lane_clamped, meta_r3};
   assign fifo_empty     = fifo_count == 3'd0;
   assign output_pop     = dec_rd_valid && dec_rd_ready;
   assign output_free    = !dec_rd_valid || dec_rd_ready;
--- a/rtl/ilb_apb_regs.sv
+++ b/rtl/ilb_apb_regs.sv
@@ -39,6 +39,19 @@ module ilb_apb_regs (
   // Synchronizers
   // ------------------------------------------------------------------
 
+  // Each domain resets only its own half of a handshake, so each half is
+  // built to stay in step with the other half that runs on:
+  // - A receiver in reset holds its acknowledge high, and its synchronizer of
+  //   the request reads high, as if the request were still high. After the
+  //   release it lowers the acknowledge only once it has sampled the request
+  //   low, and it takes only a request raised after that sample.
+  // - The core as the counters' sender keeps its request and its snapshot
+  //   through its reset. In reset it lowers the request only as the handshake
+  //   does, on the acknowledge, and it raises none. Its synchronizer of the
+  //   acknowledge is not reset and follows the APB side throughout.
+  // - The APB side as the control sender resets its request low. It starts a
+  //   transfer only once it has sampled the acknowledge low after its reset.
+
   logic control_request;
   logic control_request_core;
   logic control_ack;
@@ -50,7 +63,7 @@ module ilb_apb_regs (
   logic counter_ack;
   logic counter_ack_core;
 
-  ilb_sync u_control_request_sync (
+  ilb_sync #(.RESET_VALUE(1'b1)) u_control_request_sync (
     .clk       (clk),
     .reset_n   (reset_n),
     .scan_mode (scan_mode),
@@ -58,7 +71,7 @@ module ilb_apb_regs (
     .q         (control_request_core)
   );
 
-  ilb_sync u_control_ack_sync (
+  ilb_sync #(.RESET_VALUE(1'b1)) u_control_ack_sync (
     .clk       (pclk),
     .reset_n   (preset_n),
     .scan_mode (scan_mode),
@@ -74,7 +87,7 @@ module ilb_apb_regs (
     .q         (control_wanted_apb)
   );
 
-  ilb_sync u_counter_request_sync (
+  ilb_sync #(.RESET_VALUE(1'b1)) u_counter_request_sync (
     .clk       (pclk),
     .reset_n   (preset_n),
     .scan_mode (scan_mode),
@@ -82,7 +95,7 @@ module ilb_apb_regs (
     .q         (counter_request_apb)
   );
 
-  ilb_sync u_counter_ack_sync (
+  ilb_sync #(.RESETTABLE(1'b0)) u_counter_ack_sync (
     .clk       (clk),
     .reset_n   (reset_n),
     .scan_mode (scan_mode),
@@ -228,7 +241,7 @@ module ilb_apb_regs (
   assign transfer_begin  = transfer_state == TRANSFER_IDLE && !control_ack_apb
                            && (transfer_pending || control_wanted_apb);
   assign control_pending = transfer_pending || transfer_state == TRANSFER_REQUEST
-                           || (transfer_state == TRANSFER_IDLE && control_wanted_apb);
+                           || control_wanted_apb;
 
   always_ff @(posedge pclk) begin
     if (!preset_n) begin
@@ -276,9 +289,11 @@ module ilb_apb_regs (
 
   assign control_capture = control_request_core && !control_ack;
 
+  // In reset the acknowledge is held high, so that a request raised before
+  // the release is acknowledged without being taken
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      control_ack    <= 1'b0;
+      control_ack    <= 1'b1;
       control_wanted <= 1'b1;
     end else begin
       control_ack <= control_request_core;
@@ -303,11 +318,15 @@ module ilb_apb_regs (
   logic        snapshot_load;
   logic [71:0] snapshot;
 
-  assign snapshot_load = !counter_request && !counter_ack_core;
+  // The snapshot is held while the request is high and until the APB side
+  // has dropped its acknowledge, and all through a core reset
+  assign snapshot_load = reset_n && !counter_request && !counter_ack_core;
 
+  // In reset the request falls only on the acknowledge, as outside it, and
+  // none is raised
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      counter_request <= 1'b0;
+      counter_request <= counter_request && !counter_ack_core;
     end else if (snapshot_load) begin
       counter_request <= 1'b1;
     end else if (counter_ack_core) begin
@@ -327,9 +346,10 @@ module ilb_apb_regs (
   // Copy on the APB side
   assign counters_capture = counter_request_apb && !counter_ack;
 
+  // In reset the acknowledge is held high (see the synchronizers)
   always_ff @(posedge pclk) begin
     if (!preset_n) begin
-      counter_ack  <= 1'b0;
+      counter_ack  <= 1'b1;
       copies_valid <= 1'b0;
     end else begin
       counter_ack <= counter_request_apb;
--- a/rtl/ilb_sync.sv
+++ b/rtl/ilb_sync.sv
@@ -1,6 +1,13 @@
 // Two-flop synchronizer
+//
+// RESET_VALUE is the value that both stages take in reset. RESETTABLE 0
+// leaves the stages out of the reset, so that they sample their input
+// through it.
 
-module ilb_sync (
+module ilb_sync #(
+  parameter bit RESETTABLE  = 1'b1,
+  parameter bit RESET_VALUE = 1'b0
+) (
   input  logic clk,
   input  logic reset_n,
   input  logic scan_mode,
@@ -12,9 +19,9 @@ module ilb_sync (
   logic second_stage;
 
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      first_stage  <= 1'b0;
-      second_stage <= 1'b0;
+    if (RESETTABLE && !reset_n) begin
+      first_stage  <= RESET_VALUE;
+      second_stage <= RESET_VALUE;
     end else begin
       first_stage  <= d;
       second_stage <= first_stage;
