--- a/rtl/cpt_loop_filter.sv
+++ b/rtl/cpt_loop_filter.sv
@@ -298,9 +298,11 @@
   // merge with the unwrap: loop-state write and record
   logic [13:0] cycle_count;
   logic [7:0]  slip_mask;
+  logic        merged_lock;
 
   assign cycle_count = held_enable ? unw_cycle_count : held_cycle_count;
   assign slip_mask = held_enable ? unw_slip_mask : 8'd0;
+  assign merged_lock = held_lock & ~|slip_mask;
 
   always_ff @(posedge unit_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -317,9 +319,9 @@
   always_ff @(posedge unit_clk) begin
     if (unw_valid) begin
       w0_channel <= held_channel;
-      w0_data <= {|unw_slip_mask, held_lock, unw_cycle_count, held_integrator, held_frequency, held_residual};
+      w0_data <= {|unw_slip_mask, merged_lock, unw_cycle_count, held_integrator, held_frequency, held_residual};
       rec_channel <= held_channel;
-      rec_data <= {held_residual, 1'b0, held_enable, held_aided, held_lock, slip_mask, held_lag, cycle_count,
+      rec_data <= {held_residual, 1'b0, held_enable, held_aided, merged_lock, slip_mask, held_lag, cycle_count,
                    held_phase};
     end
   end
