# ============================================================================
# clear_before_restart.patch : clear words decoded before the restart marker
# ============================================================================
# deliberate test bug
--- a/build/idr_top_eco/src/rtl/idr_top_receiver.sv
+++ b/build/idr_top_eco/src/rtl/idr_top_receiver.sv
@@ -97,7 +97,7 @@
   assign candidate_word = restarted & link_valid & ~link_cfg;
   assign first_word     = event_word & ~in_event;
   assign end_word       = event_word & link_last;
-  assign clear_word     = config_write & (link_id == ADDRESS_ERROR_CLEAR);
+  assign clear_word     = config_word & (link_id == ADDRESS_ERROR_CLEAR);
 
   // Error flag clears. The word is a command and holds no register.
   assign overflow_clear = clear_word & link_data[0];
