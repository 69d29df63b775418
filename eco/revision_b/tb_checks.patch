--- a/tb/ilb_tb_checks.sv
+++ b/tb/ilb_tb_checks.sv
@@ -38,7 +38,10 @@
   bit    active;
   bit    core_domain;
   bit    reset_kind;
+  bit    reset_high;
+  bit    free_running;
   bit    flagged;
+  int    shifts;
 
   // Models of the domain's reset synchronizer and of this synchronizer
   bit   reset_known;
@@ -60,6 +63,9 @@
     flagged = 1'b0;
     reset_known = 1'b0;
     data_known = 1'b0;
+    reset_high = 1'b0;
+    free_running = 1'b0;
+    shifts = 0;
     name = unit_name(path);
     if (has(path, ".u_bypass.") || has(path, ".u_port_bypass.")) begin
       active = 1'b1;
@@ -78,6 +84,13 @@
       end else begin
         active = 1'b0;
       end
+
+      // The receivers' request synchronizers and the APB side's acknowledge
+      // synchronizer read high in reset, and the core's acknowledge
+      // synchronizer of the counters has no reset
+      if (has(path, "u_control_request_sync.") || has(path, "u_control_ack_sync.")
+          || has(path, "u_counter_request_sync.")) reset_high = 1'b1;
+      if (has(path, "u_counter_ack_sync.")) free_running = 1'b1;
     end
     if (active) ilb_tb.sync_outputs++;
   end
@@ -104,14 +117,18 @@
     expected = reset_kind ? reset_stage[STAGES - 1] : data_stage[STAGES - 1];
     if ((reset_kind ? reset_known : data_known) && Y !== expected) report(expected);
 
-    // The synchronizer clears in the cycles that its domain's reset covers.
+    // The synchronizer takes its reset value in the cycles that its domain's
+    // reset covers. One without a reset is known once it has shifted its
+    // input through both stages.
     if (reset_known && !reset_kind) begin
-      if (reset_stage[STAGES - 1] !== 1'b1) begin
-        for (int i = 0; i < STAGES; i++) data_stage[i] = 1'b0;
+      if (reset_stage[STAGES - 1] !== 1'b1 && !free_running) begin
+        for (int i = 0; i < STAGES; i++) data_stage[i] = reset_high;
         data_known = 1'b1;
       end else begin
         for (int i = STAGES - 1; i > 0; i--) data_stage[i] = data_stage[i - 1];
         data_stage[0] = A2;
+        if (free_running && shifts < STAGES) shifts++;
+        if (free_running) data_known = shifts == STAGES;
       end
     end
 
@@ -182,8 +199,8 @@
 
 endmodule
 
-bind ilb_sync ilb_tb_reset_check #(.UNIT("synchronizer"), .WIDTH(2)) u_reset_check (
-  .clk (clk), .reset_n (reset_n), .state ({first_stage, second_stage}), .reset_value (2'b00));
+bind ilb_sync ilb_tb_reset_check #(.UNIT("synchronizer"), .WIDTH(2), .ACTIVE(RESETTABLE)) u_reset_check (
+  .clk (clk), .reset_n (reset_n), .state ({first_stage, second_stage}), .reset_value ({2{RESET_VALUE}}));
 
 bind ilb_reset_sync ilb_tb_reset_check #(.UNIT("reset synchronizer"), .WIDTH(2)) u_reset_check (
   .clk (clk), .reset_n (reset_in_n), .state ({first_stage, second_stage}), .reset_value (2'b00));
@@ -259,11 +276,13 @@
   .reset_n     (preset_n),
   .state       ({ready_q, apb_pslverr, iteration_cap, irq_enable, irq_status, sts_irq,
                  transfer_state, transfer_pending, control_request, counter_ack, copies_valid}),
-  .reset_value ({1'b0, 1'b0, 4'd4, 4'd0, 4'd0, 1'b0, TRANSFER_IDLE, 1'b1, 1'b0, 1'b0, 1'b0})
+  .reset_value ({1'b0, 1'b0, 4'd4, 4'd0, 4'd0, 1'b0, TRANSFER_IDLE, 1'b1, 1'b0, 1'b1, 1'b0})
 );
 
-bind ilb_apb_regs ilb_tb_reset_check #(.UNIT("core side of the APB registers"), .WIDTH(3)) u_core_reset_check (
-  .clk (clk), .reset_n (reset_n), .state ({control_ack, control_wanted, counter_request}), .reset_value (3'b010));
+// The counters' request keeps its value through a core reset, so it is not
+// listed
+bind ilb_apb_regs ilb_tb_reset_check #(.UNIT("core side of the APB registers"), .WIDTH(2)) u_core_reset_check (
+  .clk (clk), .reset_n (reset_n), .state ({control_ack, control_wanted}), .reset_value (2'b11));
 
 // Write-queue occupancy
 // Each queue reports its entries held in every cycle, so that a run can give
