# ============================================================================
# clear_writes_config.patch : clear word also loads band_limit
# ============================================================================
# deliberate test bug
--- a/build/idr_top_eco/src/rtl/idr_top_receiver.sv
+++ b/build/idr_top_eco/src/rtl/idr_top_receiver.sv
@@ -194,7 +194,8 @@
         ADDRESS_Z0_WINDOW         : z0_window         <= link_data[11:0];
         ADDRESS_PHI_WINDOW_CONST  : phi_window_const  <= link_data[11:0];
         ADDRESS_PHI_WINDOW_COEF   : phi_window_coef   <= link_data[7:0];
-        ADDRESS_BAND_LIMIT        : band_limit        <= link_data[11:0];
+        ADDRESS_BAND_LIMIT,
+        ADDRESS_ERROR_CLEAR       : band_limit        <= link_data[11:0];
         default                   : ;
       endcase
     end
