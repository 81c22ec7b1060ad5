# ============================================================================
# clear_bits_swapped.patch : data bits 0 and 1 of the clear swapped
# ============================================================================
# deliberate test bug
--- a/build/idr_top_eco/src/rtl/idr_top_receiver.sv
+++ b/build/idr_top_eco/src/rtl/idr_top_receiver.sv
@@ -100,8 +100,8 @@
   assign clear_word     = config_write & (link_id == ADDRESS_ERROR_CLEAR);
 
   // Error flag clears. The word is a command and holds no register.
-  assign overflow_clear = clear_word & link_data[0];
-  assign repeat_clear   = clear_word & link_data[1];
+  assign overflow_clear = clear_word & link_data[1];
+  assign repeat_clear   = clear_word & link_data[0];
 
   // Bank choice for the event in progress
   assign selected_free   = |(bank_free & write_bank);
