--- a/model/checker_model_pkg.sv
+++ b/model/checker_model_pkg.sv
@@ -64,12 +64,13 @@
     return upper >= 8'h41 && upper <= 8'h5A;
   endfunction
 
-  // a header-name line folds letters only, so pairs such as @ and ` stay unequal
-  function automatic bit same_byte(bit [63:0] flags, bit [7:0] value, bit [7:0] expected);
+  // a header-name line folds letters only, so pairs such as @ and ` stay unequal. with
+  // COMPARE_CONTROL.EXACT_CASE set every line compares exactly
+  function automatic bit same_byte(bit [63:0] flags, bit exact_case, bit [7:0] value, bit [7:0] expected);
     if (value == expected) begin
       return 1'b1;
     end
-    return header_name(flags) && (value ^ expected) == 8'h20 && letter(expected);
+    return header_name(flags) && !exact_case && (value ^ expected) == 8'h20 && letter(expected);
   endfunction
 
   // capture and end positions of -1 leave the mark unset
@@ -195,10 +196,21 @@
     int events;
     int results [$];
 
+    // EXACT_CASE of the lane, from byte exact_split of the segment on, and exact_before
+    // for the bytes before it
+    bit exact_case;
+    bit exact_before;
+    int exact_split;
+    int taken;
+
     function new(template_store store, int connection, dialog_t dialog);
       this.store = store;
       this.connection = connection;
       this.dialog = dialog;
+      exact_case = 1'b0;
+      exact_before = 1'b0;
+      exact_split = 0;
+      taken = 0;
       slots = 0;
       unexpected = 0;
       piece_first = 0;
@@ -365,6 +377,9 @@
     function void take(bit [7:0] value);
       bit [63:0] flags;
       bit [7:0] expected;
+      bit exact;
+      exact = (taken < exact_split) ? exact_before : exact_case;
+      taken++;
       if (dialog.state != STATE_ACTIVE) begin
         unexpected++;
         return;
@@ -373,7 +388,7 @@
       expected = store.data[dialog.line][dialog.position];
       dialog.length++;
       if (capture_mark(flags, dialog.position)) begin
-        if (same_byte(flags, value, expected)) begin
+        if (same_byte(flags, exact, value, expected)) begin
           if (dialog.in_field && dialog.field_captured) begin
             emit_piece(EVENT_CAPTURE, 1'b0);
           end
@@ -398,13 +413,25 @@
           dialog.field_bytes++;
         end
       end else begin
-        if (flags[dialog.position] && !same_byte(flags, value, expected)) begin
+        if (flags[dialog.position] && !same_byte(flags, exact, value, expected)) begin
           note_error(RESULT_MISMATCH);
         end
         consume_template_byte(flags);
       end
     endfunction
 
+    function bit same_words(segment_pass other);
+      if (words.size() != other.words.size()) begin
+        return 1'b0;
+      end
+      foreach (words[index]) begin
+        if (words[index] != other.words[index] || masks[index] != other.masks[index]) begin
+          return 1'b0;
+        end
+      end
+      return 1'b1;
+    endfunction
+
     function void finish();
       if (dialog.state == STATE_ACTIVE && dialog.in_field && dialog.field_captured) begin
         emit_piece(EVENT_PARTIAL, 1'b1);
@@ -432,10 +459,12 @@
     endfunction
   endclass
 
-  // a segment that may be checked against the old or the new step
+  // a segment that may be checked against the old or the new step, or, with variants, one
+  // that a COMPARE_CONTROL write may meet at any of its bytes
   class choice_record;
     int connection;
     segment_pass branch [2];
+    segment_pass variants [$];
     bit tx_seen;
     bit [63:0] seen_request;
     bit [63:0] stashed [$];
@@ -451,6 +480,14 @@
     choice_record choices [CONNECTIONS];
     choice_record choice_table [$];
 
+    // COMPARE_CONTROL.EXACT_CASE of each lane. between a write's request and its response the
+    // lane takes the new value in some cycle, so a segment that starts then is run once for
+    // each byte at which the value may change
+    bit exact_case [LANES];
+    bit exact_before [LANES];
+    bit exact_changing [LANES];
+    segment_pass variants [LANES][$];
+
     // register expectations
     longint unsigned lane_beats [LANES];
     longint unsigned lane_segments [LANES];
@@ -496,6 +533,10 @@
       for (int lane = 0; lane < LANES; lane++) begin
         current[lane] = null;
         expected_events[lane].delete();
+        exact_case[lane] = 1'b0;
+        exact_before[lane] = 1'b0;
+        exact_changing[lane] = 1'b0;
+        variants[lane].delete();
       end
       choice_table.delete();
       tx_sequence = 0;
@@ -529,6 +570,26 @@
       store.steps[step] = record;
     endfunction
 
+    function bit [31:0] compare_control(int lane);
+      return {31'd0, exact_case[lane]};
+    endfunction
+
+    // a write with a partial strobe, or one that the design refuses, leaves the value
+    function void control_write_sent(int lane, bit [31:0] data, bit [3:0] strobe);
+      exact_before[lane] = exact_case[lane];
+      if (strobe == 4'hF) begin
+        exact_case[lane] = data[0];
+      end
+      exact_changing[lane] = 1'b1;
+    endfunction
+
+    function void control_write_answered(int lane, bit okay);
+      if (!okay) begin
+        exact_case[lane] = exact_before[lane];
+      end
+      exact_changing[lane] = 1'b0;
+    endfunction
+
     function void expect_start(int connection, int step, int line, bit [27:0] payload);
       expected_tx[connection].push_back(tx_word(connection, step, line, 1'b1, payload));
       expected_apply[connection].push_back(1'b1);
@@ -586,10 +647,27 @@
         end
         lane_segments[lane]++;
         if (expected_tx[connection].size() > 0) begin
+          if (exact_changing[lane]) begin
+            return $sformatf("segment of connection %0d races both its step and a COMPARE_CONTROL write", connection);
+          end
           return open_choice(lane, connection, count, last, data);
         end
         pass = new(store, connection, dialogs[connection]);
+        pass.exact_case = exact_case[lane];
         current[lane] = pass;
+
+        // variant n takes the new value from byte n on
+        variants[lane].delete();
+        if (exact_changing[lane]) begin
+          for (int split = 1; split <= 64; split++) begin
+            segment_pass variant;
+            variant = new(store, connection, dialogs[connection]);
+            variant.exact_case = exact_case[lane];
+            variant.exact_before = exact_before[lane];
+            variant.exact_split = split;
+            variants[lane].push_back(variant);
+          end
+        end
       end else begin
         pass = current[lane];
         if (pass == null || pass.connection != connection) begin
@@ -599,9 +677,30 @@
 
       for (int index = 0; index < count; index++) begin
         pass.take(data[8 * index +: 8]);
+        foreach (variants[lane][variant]) begin
+          variants[lane][variant].take(data[8 * index +: 8]);
+        end
       end
       if (last) begin
         pass.finish();
+        foreach (variants[lane][variant]) begin
+          variants[lane][variant].finish();
+        end
+      end
+
+      // the words of a segment with variants wait for its last beat
+      if (variants[lane].size() > 0) begin
+        if (!last) begin
+          return "";
+        end
+        if (open_split(lane, pass)) begin
+          if (pass.deferred.size() > 0) begin
+            return $sformatf("transmit request of connection %0d came inside a segment that a COMPARE_CONTROL write may meet",
+                             connection);
+          end
+          current[lane] = null;
+          return "";
+        end
       end
       collect(lane, pass);
       if (last) begin
@@ -615,6 +714,106 @@
       return "";
     endfunction
 
+    // returns 1 when the variants differ, and leaves one choice entry for them in the lane's order
+    function bit open_split(int lane, segment_pass pass);
+      choice_record choice;
+      event_entry entry;
+      choice = new();
+      choice.connection = pass.connection;
+      choice.tx_seen = 1'b0;
+      choice.variants.push_back(pass);
+      foreach (variants[lane][index]) begin
+        bit known;
+        known = 1'b0;
+        foreach (choice.variants[kept]) begin
+          if (choice.variants[kept].same_words(variants[lane][index])) begin
+            known = 1'b1;
+          end
+        end
+        if (!known) begin
+          choice.variants.push_back(variants[lane][index]);
+        end
+      end
+      variants[lane].delete();
+      if (choice.variants.size() == 1) begin
+        return 1'b0;
+      end
+      choices[pass.connection] = choice;
+      choice_table.push_back(choice);
+      entry = new(64'd0, 64'd0, choice_table.size() - 1);
+      expected_events[lane].push_back(entry);
+      return 1'b1;
+    endfunction
+
+    // keeps the variants whose next word is this one, until one is left
+    function string settle_split(int lane, int index, bit [63:0] word);
+      choice_record choice;
+      segment_pass kept [$];
+      segment_pass taken;
+      event_entry entry;
+      bit [63:0] stashed [$];
+      bit more;
+      choice = choice_table[index];
+      foreach (choice.variants[variant]) begin
+        if (choice.variants[variant].words.size() > 0
+            && ((word ^ choice.variants[variant].words[0]) & choice.variants[variant].masks[0]) == 64'd0) begin
+          kept.push_back(choice.variants[variant]);
+        end
+      end
+      more = 1'b0;
+      foreach (kept[variant]) begin
+        if (kept[variant].words.size() > 1) begin
+          more = 1'b1;
+        end
+      end
+
+      // a variant with no words left ends here, and the word is the next entry's
+      if (kept.size() == 0) begin
+        foreach (choice.variants[variant]) begin
+          if (choice.variants[variant].words.size() == 0) begin
+            kept.push_back(choice.variants[variant]);
+          end
+        end
+        if (kept.size() == 0 || expected_events[lane].size() == 0 || expected_events[lane][0].choice >= 0) begin
+          return $sformatf("lane %0d event %s fits no byte at which the COMPARE_CONTROL write may meet the segment of connection %0d",
+                           lane, event_text(word), choice.connection);
+        end
+      end else if (kept.size() > 1 && more) begin
+        foreach (kept[variant]) begin
+          void'(kept[variant].words.pop_front());
+          void'(kept[variant].masks.pop_front());
+        end
+        choice.variants = kept;
+        entry = new(64'd0, 64'd0, index);
+        expected_events[lane].push_front(entry);
+        entry = new(word, ~64'd0, -1);
+        expected_events[lane].push_front(entry);
+        return "";
+      end
+
+      taken = kept[0];
+      for (int position = taken.words.size() - 1; position >= 0; position--) begin
+        entry = new(taken.words[position], taken.masks[position], -1);
+        expected_events[lane].push_front(entry);
+      end
+      count_pass(lane, taken);
+      dialogs[choice.connection] = taken.dialog;
+      while (taken.transmits.size() > 0) begin
+        expected_tx[choice.connection].push_back(taken.transmits.pop_front());
+        expected_apply[choice.connection].push_back(1'b1);
+      end
+      choices[choice.connection] = null;
+      stashed = choice.stashed;
+      foreach (stashed[position]) begin
+        string message;
+        message = check_tx(stashed[position]);
+        if (message != "") begin
+          return message;
+        end
+      end
+      return "";
+    endfunction
+
     function string open_choice(int lane, int connection, int count, bit last, bit [255:0] data);
       choice_record choice;
       event_entry entry;
@@ -628,6 +827,8 @@
       entered = entered_dialog(expected_tx[connection][0]);
       choice.branch[0] = new(store, connection, dialogs[connection]);
       choice.branch[1] = new(store, connection, entered);
+      choice.branch[0].exact_case = exact_case[lane];
+      choice.branch[1].exact_case = exact_case[lane];
       for (int branch = 0; branch < 2; branch++) begin
         for (int index = 0; index < count; index++) begin
           choice.branch[branch].take(data[8 * index +: 8]);
@@ -705,7 +906,11 @@
       entry = expected_events[lane].pop_front();
       if (entry.choice >= 0) begin
         string message;
-        message = settle_choice(lane, choice_table[entry.choice], word);
+        if (choice_table[entry.choice].variants.size() > 0) begin
+          message = settle_split(lane, entry.choice, word);
+        end else begin
+          message = settle_choice(lane, choice_table[entry.choice], word);
+        end
         if (message != "") begin
           return message;
         end
