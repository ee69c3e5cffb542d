diff --git a/rtl/dpc_top_regs.sv b/rtl/dpc_top_regs.sv
index 37fea5b..80b07b0 100644
--- a/rtl/dpc_top_regs.sv
+++ b/rtl/dpc_top_regs.sv
@@ -272,6 +272,34 @@ module dpc_top_regs (
     end
   end
 
+  // Queue high-water mark
+  // A clear loads the count of its commit cycle, so a rise in that cycle is kept,
+  // and a read sees the larger of the mark and the count of its own cycle.
+  logic [7:0] queue_high_water;
+  logic [7:0] queue_high_water_now;
+  logic       queue_rise;
+  logic       high_water_clear;
+  logic       clk_high_water;
+
+  assign queue_rise = status_queued > queue_high_water;
+  assign queue_high_water_now = queue_rise ? status_queued : queue_high_water;
+  assign high_water_clear = write_commit & sel_status & hold_strb[2];
+
+  dpc_clock_gate u_high_water_gate (
+    .clk         (clk),
+    .enable      (queue_rise | high_water_clear | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_high_water)
+  );
+
+  always_ff @(posedge clk_high_water or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_high_water <= 8'd0;
+    end else begin
+      queue_high_water <= status_queued;
+    end
+  end
+
   // Read data, one-hot selected
   logic [31:0] read_value;
 
@@ -283,7 +311,7 @@ module dpc_top_regs (
     read_value |= sel_init_shift ? {6'd0, init_y, 6'd0, init_x} : 32'd0;
     read_value |= sel_loop_gain ? {16'd0, gain_y, gain_x} : 32'd0;
     read_value |= sel_shift ? {6'd0, shift_y, 6'd0, shift_x} : 32'd0;
-    read_value |= sel_status ? {16'd0, status_queued, 4'd0, status_busy_slots} : 32'd0;
+    read_value |= sel_status ? {8'd0, queue_high_water_now, status_queued, 4'd0, status_busy_slots} : 32'd0;
     read_value |= sel_threshold ? {24'd0, cfg_rdata} : 32'd0;
     for (int i = 0; i < COUNTERS; i++) begin
       read_value |= sel_counter[i] ? counter[i] : 32'd0;
