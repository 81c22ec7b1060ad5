# ============================================================================
# clear_wins.patch : clear wins over a set at the same edge
# ============================================================================
# deliberate test bug
--- a/build/idr_top_eco/src/rtl/idr_top_error_flags.sv
+++ b/build/idr_top_eco/src/rtl/idr_top_error_flags.sv
@@ -23,8 +23,8 @@
       err_repeat   <= 8'd0;
       err_stall    <= 8'd0;
     end else begin
-      err_overflow <= (err_overflow & ~overflow_clear) | overflow_set;
-      err_repeat   <= (err_repeat & ~repeat_clear) | repeat_set;
+      err_overflow <= (err_overflow | overflow_set) & ~overflow_clear;
+      err_repeat   <= (err_repeat | repeat_set) & ~repeat_clear;
       err_stall    <= err_stall | stall_set;
     end
   end
