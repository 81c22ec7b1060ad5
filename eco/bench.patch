diff -ru a/tb/idr_model.sv b/tb/idr_model.sv
--- a/tb/idr_model.sv
+++ b/tb/idr_model.sv
@@ -15,6 +15,17 @@
   localparam int STALL_LIMIT  = 4096;
   localparam int RESET_MINIMUM = 3;
   localparam logic [7:0] RESTART = 8'hff;
+  localparam logic [7:0] ERROR_CLEAR = 8'h07;
+
+  // Edges from the port sample of a word to the flag register that it sets
+  // or clears. The flags captured at edge c are those loaded at edge c.
+  localparam int OVERFLOW_DELAY = 3;
+  localparam int REPEAT_DELAY   = 4;
+  localparam int CLEAR_DELAY    = 2;
+
+  // Flags that a clear word acts on, by data bit
+  localparam int FLAG_OVERFLOW = 0;
+  localparam int FLAG_REPEAT   = 1;
 
   // Port edge at which a slot may leave, counted from the edge that samples
   // the event's last link word: six to the first read, seventeen to the port.
@@ -101,6 +112,22 @@
     int set_by;
   } flag_window_t;
 
+  // Clear word on a link, as sampled at the port
+  typedef struct {
+    int          edge_number;
+    bit          honoured;
+    bit          in_event;
+    logic [63:0] data;
+  } clear_word_t;
+
+  // Configuration word at an address that differs from the clear address
+  // only above bit 2
+  typedef struct {
+    int          edge_number;
+    logic [7:0]  address;
+    logic [63:0] data;
+  } alias_word_t;
+
   // ==========================================================================
   // Field access
   // ==========================================================================
@@ -229,7 +256,7 @@
     config_t    snapshot;
     bit         stored;
     bit         ambiguous;
-    int         repeat_edge;
+    int         repeat_edges [$];
     logic [63:0] word [256];
     bit         present [256];
     bit         band [256];
@@ -240,16 +267,16 @@
       this.snapshot    = snapshot;
       this.stored      = 1'b0;
       this.ambiguous   = 1'b0;
-      this.repeat_edge = -1;
       for (int a = 0; a < 256; a++) begin
         present[a] = 1'b0;
         band[a]    = 1'b0;
       end
     endfunction
 
-    // A repeated ID replaces the word and rewrites its band bit
+    // A repeated ID replaces the word and rewrites its band bit. Every copy
+    // after the first is a repeat.
     function void write(logic [7:0] id, logic [63:0] data, int edge_number);
-      if (present[id] && repeat_edge < 0) repeat_edge = edge_number;
+      if (present[id]) repeat_edges.push_back(edge_number);
       present[id] = 1'b1;
       word[id]    = data;
       band[id]    = in_band(data, snapshot);
@@ -293,9 +320,12 @@
     int           reset_edge;
     int           start_edge;
     sector_event  events [SECTORS][$];
-    flag_window_t overflow [SECTORS];
-    flag_window_t repeated [SECTORS];
     flag_window_t stall [SECTORS];
+    int           flag_sets [2][SECTORS][$];
+    int           flag_clears [2][SECTORS][$];
+    clear_word_t  clears [SECTORS][$];
+    alias_word_t  aliases [SECTORS][$];
+    int           second_marker [SECTORS];
     int           own_done [SECTORS][$];
     int           band_done [SECTORS][$];
     int           own_words [SECTORS][$];
@@ -306,12 +336,46 @@
       this.reset_edge = reset_edge;
       this.start_edge = NEVER;
       for (int k = 0; k < SECTORS; k++) begin
-        overflow[k]    = '{set_after: NEVER, set_by: NEVER};
-        repeated[k]    = '{set_after: NEVER, set_by: NEVER};
-        stall[k]       = '{set_after: NEVER, set_by: NEVER};
+        stall[k] = '{set_after: NEVER, set_by: NEVER};
+        for (int f = 0; f < 2; f++) begin
+          flag_sets[f][k]   = {};
+          flag_clears[f][k] = {};
+        end
+        clears[k]        = {};
+        aliases[k]       = {};
+        second_marker[k] = NEVER;
       end
     endfunction
 
+    // Latest edge, up to the given one, at which a flag register is set
+    function int last_set(int f, int k, int capture);
+      int latest = -1;
+      for (int i = 0; i < flag_sets[f][k].size(); i++)
+        if (flag_sets[f][k][i] <= capture) latest = max_int(latest, flag_sets[f][k][i]);
+      return latest;
+    endfunction
+
+    function int last_clear(int f, int k, int capture);
+      int latest = -1;
+      for (int i = 0; i < flag_clears[f][k].size(); i++)
+        if (flag_clears[f][k][i] <= capture) latest = max_int(latest, flag_clears[f][k][i]);
+      return latest;
+    endfunction
+
+    // Flag register after the given edge. It is high when its last set is
+    // no earlier than its last clear, so a set wins over a clear at the same
+    // edge.
+    function bit flag_at(int f, int k, int capture);
+      int set_edge;
+      set_edge = last_set(f, k, capture);
+      return set_edge >= 0 && set_edge >= last_clear(f, k, capture);
+    endfunction
+
+    function bit set_at(int f, int k, int edge_number);
+      for (int i = 0; i < flag_sets[f][k].size(); i++) if (flag_sets[f][k][i] == edge_number) return 1'b1;
+      return 1'b0;
+    endfunction
+
     function int event_count();
       int count = 0;
       for (int k = 0; k < SECTORS; k++) count = max_int(count, events[k].size());
@@ -422,10 +486,21 @@
         for (int k = 0; k < SECTORS; k++) begin
           word = word_at(words, t * SECTORS + k);
           if (word.valid && word.cfg) begin
+
+            // Clear words and their look-alikes, for the case counts
+            if (word.id == ERROR_CLEAR)
+              epoch.clears[k].push_back('{edge_number: t, honoured: restarted[k], in_event: open[k] != null,
+                                          data: word.data});
+            else if (word.id[2:0] == ERROR_CLEAR[2:0] && word.id != RESTART && restarted[k])
+              epoch.aliases[k].push_back('{edge_number: t, address: word.id, data: word.data});
             if (word.id == RESTART) begin
-              if (restarted[k]) raise(epoch.stall[k], t + 1, t + 10);
-              else restarted[k] = 1'b1;
+              if (restarted[k]) begin
+                raise(epoch.stall[k], t + 1, t + 10);
+                epoch.second_marker[k] = min_int(epoch.second_marker[k], t);
+              end else restarted[k] = 1'b1;
             end else if (restarted[k]) begin
+
+              // A clear word is a command and changes no register
               case (word.id)
                 8'h00: registers[k].phi_offset        = word.data[13:0];
                 8'h01: registers[k].curvature_window  = word.data[14:0];
@@ -434,6 +509,10 @@
                 8'h04: registers[k].phi_window_const  = word.data[11:0];
                 8'h05: registers[k].phi_window_coef   = word.data[7:0];
                 8'h06: registers[k].band_limit        = word.data[11:0];
+                ERROR_CLEAR: begin
+                  if (word.data[0]) epoch.flag_clears[FLAG_OVERFLOW][k].push_back(t + CLEAR_DELAY);
+                  if (word.data[1]) epoch.flag_clears[FLAG_REPEAT][k].push_back(t + CLEAR_DELAY);
+                end
                 default: ;
               endcase
             end
@@ -526,12 +605,13 @@
           if (current.stored) bank_event[k][n % 2] = n;
           else begin
             dropped_count++;
-            raise(epoch.overflow[k], current.first_edge + 1, current.first_edge + 12);
-          end
-          if (current.repeat_edge >= 0) begin
-            if (current.stored) raise(epoch.repeated[k], current.repeat_edge + 1, current.repeat_edge + 12);
-            else raise(epoch.repeated[k], current.repeat_edge + 1, NEVER);
+            epoch.flag_sets[FLAG_OVERFLOW][k].push_back(current.first_edge + OVERFLOW_DELAY);
           end
+
+          // A dropped event writes nothing, so none of its IDs is a repeat
+          if (current.stored)
+            foreach (current.repeat_edges[i])
+              epoch.flag_sets[FLAG_REPEAT][k].push_back(current.repeat_edges[i] + REPEAT_DELAY);
         end
 
         // Header words that the reader sends
@@ -742,6 +822,92 @@
           end
         end
       end
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Clear words and the flags they meet
+    // ------------------------------------------------------------------------
+
+    // Counts by case name, so that a run can require the cases it is built
+    // for. A case counts only where the flags make the outcome visible.
+    function void clear_cases(ref int covered[string]);
+      epoch_record epoch;
+      clear_word_t word;
+      alias_word_t other;
+      int          acts;
+      int          next;
+      string       name;
+      string       names [$];
+      covered.delete();
+      foreach (epochs[e]) begin
+        epoch = epochs[e];
+        for (int k = 0; k < SECTORS; k++) begin
+          next = (k + 1) % SECTORS;
+          foreach (epoch.clears[k][i]) begin
+            word  = epoch.clears[k][i];
+            acts  = word.edge_number + CLEAR_DELAY;
+            names = {"words"};
+            if (!word.honoured) begin
+              if (word.data[1:0] != 2'b00) names.push_back("before_restart");
+            end else begin
+
+              // Distance from the cause word of a flag that the word clears
+              for (int d = 1; d <= 3; d++) begin
+                if (word.data[0] && epoch.set_at(FLAG_OVERFLOW, k, word.edge_number - d + OVERFLOW_DELAY))
+                  names.push_back($sformatf("overflow_after_%0d", d));
+                if (word.data[1] && epoch.set_at(FLAG_REPEAT, k, word.edge_number - d + REPEAT_DELAY)) begin
+                  names.push_back($sformatf("repeat_after_%0d", d));
+                  if (word.in_event) names.push_back("repeat_inside_event");
+                end
+              end
+
+              // One flag cleared, the other held
+              if (epoch.flag_at(FLAG_OVERFLOW, k, acts - 1) && epoch.flag_at(FLAG_REPEAT, k, acts - 1)) begin
+                if (word.data[1:0] == 2'b01) names.push_back("overflow_only");
+                if (word.data[1:0] == 2'b10) names.push_back("repeat_only");
+              end
+
+              // Flags of the next sector held through the clear
+              if (word.data[0] && epoch.flag_at(FLAG_OVERFLOW, next, acts - 1) && epoch.flag_at(FLAG_OVERFLOW, next, acts))
+                names.push_back("overflow_next_held");
+              if (word.data[1] && epoch.flag_at(FLAG_REPEAT, next, acts - 1) && epoch.flag_at(FLAG_REPEAT, next, acts))
+                names.push_back("repeat_next_held");
+
+              if (word.data[1:0] == 2'b00 && word.data[63:2] != '0 &&
+                  (epoch.flag_at(FLAG_OVERFLOW, k, acts - 1) || epoch.flag_at(FLAG_REPEAT, k, acts - 1)))
+                names.push_back("upper_bits_only");
+
+              if (epoch.stall[k].set_by < word.edge_number) begin
+                if (word.data == '1) names.push_back("stall_all_ones");
+                else if (word.data[1:0] == 2'b11) names.push_back("stall_low_bits");
+              end
+              if (epoch.second_marker[k] + 10 < word.edge_number) begin
+                if (word.data == '1) names.push_back("stall_marker_all_ones");
+                else if (word.data[1:0] == 2'b11) names.push_back("stall_marker_low_bits");
+              end
+
+              if ((word.data[0] && epoch.flag_at(FLAG_OVERFLOW, k, acts - 1) && !epoch.flag_at(FLAG_OVERFLOW, k, acts)) ||
+                  (word.data[1] && epoch.flag_at(FLAG_REPEAT, k, acts - 1) && !epoch.flag_at(FLAG_REPEAT, k, acts)))
+                names.push_back("effective");
+            end
+            foreach (names[j]) begin
+              name = names[j];
+              if (covered.exists(name)) covered[name]++;
+              else covered[name] = 1;
+            end
+          end
+
+          // Addresses that decode as the clear address on their low bits only
+          foreach (epoch.aliases[k][i]) begin
+            other = epoch.aliases[k][i];
+            if (other.data[1:0] != 2'b00 &&
+                (epoch.flag_at(FLAG_OVERFLOW, k, other.edge_number + 1) || epoch.flag_at(FLAG_REPEAT, k, other.edge_number + 1))) begin
+              if (covered.exists("alias_held")) covered["alias_held"]++;
+              else covered["alias_held"] = 1;
+            end
+          end
+        end
+      end
     endfunction
 
     // ------------------------------------------------------------------------
diff -ru a/tb/idr_scenario.sv b/tb/idr_scenario.sv
--- a/tb/idr_scenario.sv
+++ b/tb/idr_scenario.sv
@@ -74,6 +74,10 @@
     int           spacing;
     early_marker_t early_markers [$];
     bit           pinned [int];
+    string        clear_cases [$];
+    int           clear_before [SECTORS];
+    logic [63:0]  clear_value [SECTORS];
+    bit           repeat_first [SECTORS];
 
     function new(string test, int seed);
       this.test = test;
@@ -149,10 +153,26 @@
       return t + 7;
     endfunction
 
+    function void clear(int k, int t, logic [63:0] value, bit last = 1'b0);
+      put(k, t, '{valid: 1'b1, last: last, cfg: 1'b1, id: ERROR_CLEAR, data: value});
+    endfunction
+
+    // Clear word in the next list sent on link k, ahead of the candidate at
+    // the given position, or behind the last one at the list's size
+    function void arm_clear(int k, int position, logic [63:0] value);
+      clear_before[k] = position;
+      clear_value[k]  = value;
+    endfunction
+
     // Candidates one a cycle, with idle cycles at the given rate
     function int send(int k, int t, candidate_t list[$], int gap_percent = 0);
       link_word_t end_word;
+      int         position;
       gaps = {};
+      position        = clear_before[k];
+      clear_before[k] = -1;
+      if (repeat_first[k] && list.size() > 1) list.push_back(list[0]);
+      repeat_first[k] = 1'b0;
       if (list.size() == 0) begin
         end_word      = noise_word(1'b0, 1'b0);
         end_word.cfg  = end_word.id[0];
@@ -165,9 +185,19 @@
           gaps.push_back(t);
           t++;
         end
+
+        // Set last on the clear word, which must not end the event
+        if (i == position) begin
+          clear(k, t, clear_value[k], 1'b1);
+          t++;
+        end
         put(k, t, '{valid: 1'b1, last: (i == list.size() - 1), cfg: 1'b0, id: list[i].id, data: list[i].data});
         t++;
       end
+      if (position == list.size()) begin
+        clear(k, t, clear_value[k]);
+        t++;
+      end
       return t;
     endfunction
 
@@ -465,6 +495,12 @@
       spacing        = 0;
       early_markers  = {};
       pinned.delete();
+      clear_cases    = {};
+      for (int k = 0; k < SECTORS; k++) begin
+        clear_before[k] = -1;
+        clear_value[k]  = '0;
+        repeat_first[k] = 1'b0;
+      end
       length         = 0;
       epoch_count    = 0;
       collisions     = 0;
@@ -847,6 +883,8 @@
       int n;
       description = "overflow bursts below D_min";
       drops_expected = 1'b1;
+      clear_cases = {"overflow_after_1", "overflow_after_2", "overflow_after_3", "overflow_only", "repeat_only",
+                     "overflow_next_held", "upper_bits_only", "alias_held", "effective"};
       t = start_epoch(1, RESET_MINIMUM);
       t = configure(t, 7000);
       fill(counts, 2, 6);
@@ -863,10 +901,24 @@
             else counts[k] = (i == 0 && (k == 3 || k == 6)) ? 64 : random.range(3, 8);
             bands[k] = (counts[k] > 20) ? counts[k] / 2 : random.range(0, counts[k]);
           end
+
+          // Both flags on sectors 5 and 6, and clears one, two and three
+          // words after the first word of an event that overflows
+          if (burst == 0 && i == 1) begin
+            repeat_first[5] = 1'b1;
+            repeat_first[6] = 1'b1;
+          end
+          if (burst == 0 && i == 2) begin
+            arm_clear(0, 1, 64'h1);
+            arm_clear(1, 2, 64'h1);
+            arm_clear(2, 3, 64'h3);
+            arm_clear(3, 2, 64'hffff_ffff_ffff_fffc);
+          end
           finish = send_all(t, counts, bands, skews, 20, 2);
           t = finish;
           n++;
         end
+        if (burst == 0) clear_between_bursts(t);
         t += 420;
       end
       for (int i = 0; i < 3; i++) begin
@@ -889,6 +941,19 @@
       end
     endfunction
 
+    // Clears of one sector while the others hold their flags, one flag of
+    // two, and addresses that match the clear address in bits 2..0 only
+    function void clear_between_bursts(int t);
+      clear(4, t + 10, 64'h1);
+      clear(5, t + 20, 64'h1);
+      clear(6, t + 20, 64'h2);
+      put(7, t + 10, '{valid: 1'b1, last: 1'b0, cfg: 1'b1, id: 8'h0f, data: '1});
+      put(7, t + 11, '{valid: 1'b1, last: 1'b0, cfg: 1'b1, id: 8'h87, data: '1});
+      put(7, t + 12, '{valid: 1'b1, last: 1'b1, cfg: 1'b1, id: 8'hf7, data: '1});
+      clear(7, t + 30, 64'h3);
+      clear(0, t + 40, '1);
+    endfunction
+
     // Event n+2 starts on links 2 and 6 against the last band read of event
     // n of their sector, which sectors 1 and 5 read after an own part of 20.
     // A bank is free for a first word that reaches the receiver in the cycle
@@ -937,6 +1002,7 @@
       int t;
       bit [7:0] pairs [4] = '{8'b0110_0110, 8'b1100_1100, 8'b1001_1001, 8'b0011_0011};
       description = "links stop alone and in pairs; stall flags and recovery";
+      clear_cases = {"stall_low_bits", "stall_all_ones", "stall_marker_low_bits", "stall_marker_all_ones"};
       t = stop_round(1, 11000, 8'(1 << random.range(0, 7)));
 
       // With links k and k+1 both stopped, err_stall[k] has the band wait of
@@ -952,6 +1018,14 @@
         fill(skews, 0, 16);
         t = send_all(t, counts, bands, skews) + 60;
       end
+
+      // A wait that runs into the limit sets err_stall at every edge until
+      // the reset, which would hide a clear of the flag. A second marker
+      // sets it at one edge only, so the clears after it are the ones that
+      // show whether err_stall holds.
+      marker(2, t);
+      clear(2, t + 20, 64'h3);
+      clear(2, t + 30, '1);
     endfunction
 
     // Epoch whose last event never comes on the stopped links
@@ -969,6 +1043,13 @@
         t = send_all(t, counts, bands, skews, 20, 2) + 60;
       end
       for (int k = 0; k < SECTORS; k++) silent[k] = 1'b0;
+
+      // Clears on every link after the stall flags have risen, which must
+      // leave them high
+      for (int k = 0; k < SECTORS; k++) begin
+        clear(k, t + STALL_LIMIT + 40, 64'h3);
+        clear(k, t + STALL_LIMIT + 60, '1);
+      end
       return t + STALL_LIMIT + 120;
     endfunction
 
@@ -985,7 +1066,12 @@
       int count;
       int band_count;
       int start;
+      int first;
+      int distance;
+      logic [63:0] clear_data;
       description = "repeated track IDs";
+      clear_cases = {"repeat_after_1", "repeat_after_2", "repeat_after_3", "repeat_inside_event",
+                     "repeat_next_held", "effective"};
       t = start_epoch(1, RESET_MINIMUM);
       t = configure(t, 1500);
       for (int n = 0; n < 4; n++) begin
@@ -1004,29 +1090,46 @@
                 list[0].data = random_data(value, 1'b1);
                 again = '{id: list[0].id, data: random_data(value, 1'b0)};
                 list.insert(3, again);
+                first = 3;
               end
               1: begin
                 list[1].data = random_data(value, 1'b0);
                 again = '{id: list[1].id, data: random_data(value, 1'b1)};
                 list.push_back(again);
+                first = list.size() - 1;
               end
               2: begin
                 again = '{id: list[0].id, data: random_data(value, 1'b1)};
                 list.insert(2, again);
                 again = '{id: list[0].id, data: near(list[0].data, value, 1'b1)};
                 list.push_back(again);
+                first = 2;
               end
               default: begin
                 again = '{id: list[2].id, data: random_data(value, in_band(list[2].data, value))};
                 list.insert(4, again);
+                first = 4;
               end
             endcase
           end
-          start  = t + random.range(0, 8);
+          start = t + random.range(0, 8);
+
+          // A clear one, two or three words after the first repeated
+          // candidate, inside the event where it fits. The last event keeps
+          // its flags for the clears below.
+          distance   = 1 + (k + n) % 3;
+          clear_data = (n % 2 == 0) ? 64'h2 : 64'h3;
+          if (k != 0 && k != 4 && n < 3 && first + distance <= list.size()) arm_clear(k, first + distance, clear_data);
           finish = max_int(finish, send(k, start, list));
+          if (k != 0 && k != 4 && n < 3 && first + distance > list.size()) clear(k, start + first + distance, clear_data);
         end
         t = finish + 100;
       end
+
+      // Clears of single sectors next to sectors that hold err_repeat
+      clear(1, t, 64'h2);
+      clear(5, t + 4, 64'h3);
+      clear(2, t + 8, 64'h2);
     endfunction
 
     // Configuration mid-event, wraparound, saturation, full events
@@ -1041,6 +1144,7 @@
       int address;
       config_t value;
       description = "configuration mid-event, wraparound, saturation, 256 candidates";
+      clear_cases = {"upper_bits_only"};
       t = start_epoch(1, RESET_MINIMUM);
       t = configure(t, 16384 - 7 * 2048 - 300);
 
@@ -1064,8 +1168,18 @@
           counts[7] = 256;
           bands[7]  = 12;
         end
+        if (n == 0) for (int k = 1; k < SECTORS; k += 2) repeat_first[k] = 1'b1;
         finish = send_all(t, counts, bands, skews, 35, 4, 20, -1, 1'b1);
 
+        // Clear words that leave err_repeat set, between events
+        if (n == 0) begin
+          for (int k = 1; k < SECTORS; k += 2) begin
+            clear(k, finish + 4, 64'hffff_ffff_ffff_fffc);
+            clear(k, finish + 5, 64'h5a5a_5a5a_5a5a_5a58);
+            clear(k, finish + 6, 64'h1);
+          end
+        end
+
         // Writes on several links in the same gap cycle of their events
         for (int u = t + 2; u < finish; u++) begin
           written = 0;
@@ -1130,9 +1244,16 @@
       boundary = (masked + random.range(2, 6)) % SECTORS;
       running  = (boundary + 1) % SECTORS;
       if (running == masked) running = (running + 1) % SECTORS;
+      clear_cases = {"before_restart"};
       edge_zero = reset(1, RESET_MINIMUM);
       marker(masked, edge_zero - 1);
       marker(boundary, edge_zero);
+
+      // Clear words on the two links whose markers are discarded
+      clear(masked, edge_zero + 1, 64'h3);
+      clear(boundary, edge_zero + 1, '1);
+      clear(masked, edge_zero + 9, '1);
+      clear(boundary, edge_zero + 9, 64'h3);
       for (int k = 0; k < SECTORS; k++) begin
         if (k == masked || k == boundary) continue;
         // configuration and candidates ahead of the marker are discarded
diff -ru a/tb/idr_tb.sv b/tb/idr_tb.sv
--- a/tb/idr_tb.sv
+++ b/tb/idr_tb.sv
@@ -148,6 +148,7 @@
   int           errors      = 0;
   int           printed     = 0;
   int           attempts    = 0;
+  int           clear_cases [string];
 
   task automatic fail(string message);
     errors++;
@@ -176,9 +177,17 @@
     return 1'b0;
   endfunction
 
+  function automatic string edge_list(int edges[$]);
+    string text;
+    text = "";
+    foreach (edges[i]) text = {text, (i > 0) ? "," : "", $sformatf("%0d", edges[i])};
+    return (text == "") ? "none" : text;
+  endfunction
+
   // Events as the model sees them, for debugging a scenario
   task automatic show_plan();
     sector_event current;
+    string       where;
     for (int e = 0; e < model.epochs.size(); e++) begin
       $display("PLAN epoch %0d reset %0d start %0d attempts %0d", e, model.epochs[e].reset_edge,
                model.epochs[e].start_edge, attempts);
@@ -192,11 +201,21 @@
                    model.epochs[e].own_done[k][n], model.epochs[e].band_done[k][n]);
         end
       end
-      for (int k = 0; k < SECTORS; k++)
-        $display("PLAN   flags %0d: overflow %0d..%0d repeat %0d..%0d stall %0d..%0d", k,
-                 model.epochs[e].overflow[k].set_after, model.epochs[e].overflow[k].set_by,
-                 model.epochs[e].repeated[k].set_after, model.epochs[e].repeated[k].set_by,
+      for (int k = 0; k < SECTORS; k++) begin
+        $display("PLAN   flags %0d: overflow set %s clear %s, repeat set %s clear %s, stall %0d..%0d", k,
+                 edge_list(model.epochs[e].flag_sets[FLAG_OVERFLOW][k]),
+                 edge_list(model.epochs[e].flag_clears[FLAG_OVERFLOW][k]),
+                 edge_list(model.epochs[e].flag_sets[FLAG_REPEAT][k]),
+                 edge_list(model.epochs[e].flag_clears[FLAG_REPEAT][k]),
                  model.epochs[e].stall[k].set_after, model.epochs[e].stall[k].set_by);
+        foreach (model.epochs[e].clears[k][i]) begin
+          where = "";
+          if (!model.epochs[e].clears[k][i].honoured) where = " before restart";
+          if (model.epochs[e].clears[k][i].in_event) where = {where, " inside an event"};
+          $display("PLAN   clear %0d at edge %0d data %016h%s", k, model.epochs[e].clears[k][i].edge_number,
+                   model.epochs[e].clears[k][i].data, where);
+        end
+      end
     end
     for (int k = 0; k < SECTORS; k++) $display("PLAN link %0d: %0d expected cycles", k, model.expected[k].size());
   endtask
@@ -236,6 +255,10 @@
     if (scenario.collisions > 0) fail($sformatf("scenario places %0d link words twice", scenario.collisions));
     if (window < 8 || window > 18) fail($sformatf("window %0d outside 8 to 18", window));
     foreach (model.problems[i]) fail($sformatf("scenario: %s", model.problems[i]));
+    model.clear_cases(clear_cases);
+    foreach (scenario.clear_cases[i])
+      if (!clear_cases.exists(scenario.clear_cases[i]))
+        fail($sformatf("scenario: no clear word for case %s", scenario.clear_cases[i]));
     if (model.epochs.size() == 0) fail("scenario has no reset");
     if (!scenario.drops_expected && model.dropped_count > 0)
       fail($sformatf("scenario: the model drops %0d events in a run meant to have none", model.dropped_count));
@@ -243,6 +266,7 @@
     if (model.epochs.size() > 0) final_edge = max_int(final_edge, model.drained(model.epochs.size() - 1) + 17);
     final_edge += 60;
     $display("RUN test=%s seed=%0d window=%0d: %s", test, seed, window, scenario.description);
+    foreach (clear_cases[name]) $display("CLEAR %-22s %0d", name, clear_cases[name]);
     if ($test$plusargs("plan")) show_plan();
     if (errors > 0) begin
       $display("BENCH FAIL scenario rejected");
@@ -336,14 +360,6 @@
   int  marker_edge [int];
   int  own_end_edge [int];
 
-  function automatic flag_window_t flag_window(int e, int f, int k);
-    case (f)
-      0:       return model.epochs[e].overflow[k];
-      1:       return model.epochs[e].repeated[k];
-      default: return model.epochs[e].stall[k];
-    endcase
-  endfunction
-
   function automatic string flag_name(int f);
     case (f)
       0:       return "err_overflow";
@@ -469,9 +485,13 @@
     end
   endtask
 
+  // err_overflow and err_repeat must match the model at every edge. The
+  // stall causes have no exact edge, so err_stall must rise inside its
+  // window and then stay high, clear words or not.
   task automatic check_flags(int capture);
     logic [7:0]   flags [3];
     flag_window_t limit;
+    bit           expected;
     flags[0] = err_overflow;
     flags[1] = err_repeat;
     flags[2] = err_stall;
@@ -480,8 +500,20 @@
         fail($sformatf("edge %0d: %s unknown (%b)", capture, flag_name(f), flags[f]));
         continue;
       end
+      if (f < 2) begin
+        for (int k = 0; k < SECTORS; k++) begin
+          expected = model.epochs[epoch].flag_at(f, k, capture);
+          if (flags[f][k] != expected && !flag_reported[f][k]) begin
+            fail($sformatf("edge %0d: %s[%0d] is %b, expected %b (last set at edge %0d, last clear at edge %0d)",
+                           capture, flag_name(f), k, flags[f][k], expected,
+                           model.epochs[epoch].last_set(f, k, capture), model.epochs[epoch].last_clear(f, k, capture)));
+            flag_reported[f][k] = 1'b1;
+          end
+        end
+        continue;
+      end
       for (int k = 0; k < SECTORS; k++) begin
-        limit = flag_window(epoch, f, k);
+        limit = model.epochs[epoch].stall[k];
         if (flags[f][k] && capture < limit.set_after && !flag_reported[f][k]) begin
           fail($sformatf("edge %0d: %s[%0d] set, expected %s", capture, flag_name(f), k,
                          (limit.set_after >= NEVER) ? "low" : $sformatf("from edge %0d", limit.set_after)));
@@ -554,10 +586,10 @@
     $display("FIGURE cycles %0d", edge_number);
     lengths = "";
     foreach (reset_lengths[e]) lengths = {lengths, (e > 0) ? "," : "", $sformatf("%0d", reset_lengths[e])};
-    $display("SUMMARY test=%s seed=%0d window=%0d cycles=%0d epochs=%0d resets=%s busy_links=%0d slots=%0d markers=%0d killed=%0d headers=%0d dropped=%0d latency_checks=%0d latency_margin=%0d early_markers=%0d errors=%0d",
+    $display("SUMMARY test=%s seed=%0d window=%0d cycles=%0d epochs=%0d resets=%s busy_links=%0d slots=%0d markers=%0d killed=%0d headers=%0d dropped=%0d latency_checks=%0d latency_margin=%0d early_markers=%0d clears=%0d errors=%0d",
              test, seed, window, edge_number, model.epochs.size(), lengths, traffic_links, observed_slots, observed_markers,
              model.killed_count, model.header_count, model.dropped_count, latency_checks, latency_margin,
-             scenario.early_markers.size(), errors);
+             scenario.early_markers.size(), clear_cases.exists("words") ? clear_cases["words"] : 0, errors);
     if (errors == 0) $display("BENCH PASS");
     else begin
       $display("BENCH FAIL %0d errors", errors);
