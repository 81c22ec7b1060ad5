diff -ru a/rtl/idr_top.sv b/rtl/idr_top.sv
--- a/rtl/idr_top.sv
+++ b/rtl/idr_top.sv
@@ -336,6 +336,8 @@
   logic [7:0]             overflow_seen;
   logic [7:0]             repeat_seen;
   logic [7:0]             restart_error;
+  logic [7:0]             overflow_clear;
+  logic [7:0]             repeat_clear;
   logic [7:0]             own_stall;
   logic [7:0]             band_stall;
   logic [7:0]             own_lag;
@@ -414,7 +416,9 @@
       .config_phi_offset (config_phi_offset[k]),
       .overflow_seen     (overflow_seen[k]),
       .repeat_seen       (repeat_seen[k]),
-      .restart_error     (restart_error[k])
+      .restart_error     (restart_error[k]),
+      .overflow_clear    (overflow_clear[k]),
+      .repeat_clear      (repeat_clear[k])
     );
 
     // Ping and pong banks, read by reader k and by reader k-1 for its band
@@ -551,14 +555,16 @@
                    | {band_lag[6:0], band_lag[7]};
 
   idr_top_error_flags u_error_flags (
-    .clk          (clk),
-    .reset_n      (reset_n),
-    .overflow_set (overflow_seen),
-    .repeat_set   (repeat_seen),
-    .stall_set    (stall_set),
-    .err_overflow (err_overflow),
-    .err_repeat   (err_repeat),
-    .err_stall    (err_stall)
+    .clk            (clk),
+    .reset_n        (reset_n),
+    .overflow_set   (overflow_seen),
+    .repeat_set     (repeat_seen),
+    .stall_set      (stall_set),
+    .overflow_clear (overflow_clear),
+    .repeat_clear   (repeat_clear),
+    .err_overflow   (err_overflow),
+    .err_repeat     (err_repeat),
+    .err_stall      (err_stall)
   );
 
   // Chains of the top's own flip-flops are stitched in the layout flow
diff -ru a/rtl/idr_top_error_flags.sv b/rtl/idr_top_error_flags.sv
--- a/rtl/idr_top_error_flags.sv
+++ b/rtl/idr_top_error_flags.sv
@@ -9,6 +9,9 @@
   input  logic [7:0] repeat_set,
   input  logic [7:0] stall_set,
 
+  input  logic [7:0] overflow_clear,
+  input  logic [7:0] repeat_clear,
+
   output logic [7:0] err_overflow,
   output logic [7:0] err_repeat,
   output logic [7:0] err_stall
@@ -20,8 +23,8 @@
       err_repeat   <= 8'd0;
       err_stall    <= 8'd0;
     end else begin
-      err_overflow <= err_overflow | overflow_set;
-      err_repeat   <= err_repeat | repeat_set;
+      err_overflow <= (err_overflow & ~overflow_clear) | overflow_set;
+      err_repeat   <= (err_repeat & ~repeat_clear) | repeat_set;
       err_stall    <= err_stall | stall_set;
     end
   end
diff -ru a/rtl/idr_top_receiver.sv b/rtl/idr_top_receiver.sv
--- a/rtl/idr_top_receiver.sv
+++ b/rtl/idr_top_receiver.sv
@@ -36,7 +36,11 @@
   // Error events
   output logic        overflow_seen,
   output logic        repeat_seen,
-  output logic        restart_error
+  output logic        restart_error,
+
+  // Error flag clears, decoded from the link word
+  output logic        overflow_clear,
+  output logic        repeat_clear
 );
 
   localparam logic [7:0] ADDRESS_PHI_OFFSET        = 8'h00;
@@ -46,6 +50,7 @@
   localparam logic [7:0] ADDRESS_PHI_WINDOW_CONST  = 8'h04;
   localparam logic [7:0] ADDRESS_PHI_WINDOW_COEF   = 8'h05;
   localparam logic [7:0] ADDRESS_BAND_LIMIT        = 8'h06;
+  localparam logic [7:0] ADDRESS_ERROR_CLEAR       = 8'h07;
   localparam logic [7:0] ADDRESS_RESTART           = 8'hFF;
 
   logic        restarted;
@@ -64,6 +69,7 @@
 
   logic        config_word;
   logic        config_write;
+  logic        clear_word;
   logic        restart_word;
   logic        event_word;
   logic        candidate_word;
@@ -91,6 +97,11 @@
   assign candidate_word = restarted & link_valid & ~link_cfg;
   assign first_word     = event_word & ~in_event;
   assign end_word       = event_word & link_last;
+  assign clear_word     = config_write & (link_id == ADDRESS_ERROR_CLEAR);
+
+  // Error flag clears. The word is a command and holds no register.
+  assign overflow_clear = clear_word & link_data[0];
+  assign repeat_clear   = clear_word & link_data[1];
 
   // Bank choice for the event in progress
   assign selected_free   = |(bank_free & write_bank);
