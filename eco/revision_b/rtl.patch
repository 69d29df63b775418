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
