--- a/model/checker_model_pkg.sv
+++ b/model/checker_model_pkg.sv
@@ -54,6 +54,24 @@
     return flags[49] && flags[48:44] == position[4:0];
   endfunction
 
+  function automatic bit header_name(bit [63:0] flags);
+    return flags[50];
+  endfunction
+
+  function automatic bit letter(bit [7:0] value);
+    bit [7:0] upper;
+    upper = value & 8'hDF;
+    return upper >= 8'h41 && upper <= 8'h5A;
+  endfunction
+
+  // a header-name line folds letters only, so pairs such as @ and ` stay unequal
+  function automatic bit same_byte(bit [63:0] flags, bit [7:0] value, bit [7:0] expected);
+    if (value == expected) begin
+      return 1'b1;
+    end
+    return header_name(flags) && (value ^ expected) == 8'h20 && letter(expected);
+  endfunction
+
   // capture and end positions of -1 leave the mark unset
   function automatic bit [63:0] flags_word(bit [31:0] mask, int capture0, int capture1, int end_position);
     bit [63:0] flags;
@@ -355,7 +373,7 @@
       expected = store.data[dialog.line][dialog.position];
       dialog.length++;
       if (capture_mark(flags, dialog.position)) begin
-        if (value == expected) begin
+        if (same_byte(flags, value, expected)) begin
           if (dialog.in_field && dialog.field_captured) begin
             emit_piece(EVENT_CAPTURE, 1'b0);
           end
@@ -380,7 +398,7 @@
           dialog.field_bytes++;
         end
       end else begin
-        if (flags[dialog.position] && value != expected) begin
+        if (flags[dialog.position] && !same_byte(flags, value, expected)) begin
           note_error(RESULT_MISMATCH);
         end
         consume_template_byte(flags);
