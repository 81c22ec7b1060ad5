# ============================================================================
# clear_late.patch : clears reach the flags one edge late
# ============================================================================
# deliberate test bug
--- a/build/idr_top_eco/src/rtl/idr_top_error_flags.sv
+++ b/build/idr_top_eco/src/rtl/idr_top_error_flags.sv
@@ -17,14 +17,22 @@
   output logic [7:0] err_stall
 );
 
+  logic [7:0] overflow_clear_late;
+  logic [7:0] repeat_clear_late;
+
+  always_ff @(posedge clk) begin
+    overflow_clear_late <= overflow_clear;
+    repeat_clear_late   <= repeat_clear;
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       err_overflow <= 8'd0;
       err_repeat   <= 8'd0;
       err_stall    <= 8'd0;
     end else begin
-      err_overflow <= (err_overflow & ~overflow_clear) | overflow_set;
-      err_repeat   <= (err_repeat & ~repeat_clear) | repeat_set;
+      err_overflow <= (err_overflow & ~overflow_clear_late) | overflow_set;
+      err_repeat   <= (err_repeat & ~repeat_clear_late) | repeat_set;
       err_stall    <= err_stall | stall_set;
     end
   end
