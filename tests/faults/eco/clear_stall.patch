# ============================================================================
# clear_stall.patch : clear of both flags also clears err_stall
# ============================================================================
# deliberate test bug
--- a/build/idr_top_eco/src/rtl/idr_top_error_flags.sv
+++ b/build/idr_top_eco/src/rtl/idr_top_error_flags.sv
@@ -25,7 +25,7 @@
     end else begin
       err_overflow <= (err_overflow & ~overflow_clear) | overflow_set;
       err_repeat   <= (err_repeat & ~repeat_clear) | repeat_set;
-      err_stall    <= err_stall | stall_set;
+      err_stall    <= (err_stall & ~(overflow_clear & repeat_clear)) | stall_set;
     end
   end
 
