# ============================================================================
# clear_data_bit2.patch : data bit 2 also clears err_overflow
# ============================================================================
# deliberate test bug
--- a/build/idr_top_eco/src/rtl/idr_top_receiver.sv
+++ b/build/idr_top_eco/src/rtl/idr_top_receiver.sv
@@ -100,7 +100,7 @@
   assign clear_word     = config_write & (link_id == ADDRESS_ERROR_CLEAR);
 
   // Error flag clears. The word is a command and holds no register.
-  assign overflow_clear = clear_word & link_data[0];
+  assign overflow_clear = clear_word & (link_data[0] | link_data[2]);
   assign repeat_clear   = clear_word & link_data[1];
 
   // Bank choice for the event in progress
