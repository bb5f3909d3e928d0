--- a/rtl/lane_compare.sv
+++ b/rtl/lane_compare.sv
@@ -111,7 +111,6 @@ module lane_compare (
   logic [31:0]  a_capture;
   logic [31:0]  a_end;
   logic         a_end_any;
-  logic [31:0]  a_header;
   logic [50:0]  a_head_flags;
   logic [50:0]  a_tail_flags;
   logic         b_valid;
@@ -120,7 +119,6 @@ module lane_compare (
   logic [31:0]  b_capture;
   logic [31:0]  b_end;
   logic         b_end_any;
-  logic [31:0]  b_header;
   logic [50:0]  b_tail_flags;
 
   logic active;
@@ -174,12 +172,10 @@ module lane_compare (
   logic [31:0] new_a_capture;
   logic [31:0] new_a_end;
   logic        new_a_end_any;
-  logic [31:0] new_a_header;
   logic [31:0] new_b_mask;
   logic [31:0] new_b_capture;
   logic [31:0] new_b_end;
   logic        new_b_end_any;
-  logic [31:0] new_b_header;
 
   assign derive_start      = segment_mode ? next_start_byte : start_byte;
   assign derive_start_copy = segment_mode ? next_start_copy : start_copy;
@@ -193,8 +189,7 @@ module lane_compare (
     .mask       (new_a_mask),
     .capture    (new_a_capture),
     .end_mark   (new_a_end),
-    .end_any    (new_a_end_any),
-    .header     (new_a_header)
+    .end_any    (new_a_end_any)
   );
 
   lane_window u_window_b (
@@ -204,8 +199,7 @@ module lane_compare (
     .mask       (new_b_mask),
     .capture    (new_b_capture),
     .end_mark   (new_b_end),
-    .end_any    (new_b_end_any),
-    .header     (new_b_header)
+    .end_any    (new_b_end_any)
   );
 
   // template bytes under the word, as one-hot offset selects
@@ -213,18 +207,15 @@ module lane_compare (
   logic [63:0]  template_mask;
   logic [63:0]  template_capture;
   logic [63:0]  template_end;
-  logic [63:0]  template_header;
   logic [7:0][7:0] tbyte;
   logic [7:0]   tmask;
   logic [7:0]   tcapture;
   logic [7:0]   tend;
-  logic [7:0]   theader;
 
   assign template_bytes   = {b_data, a_data};
   assign template_mask    = {b_mask, a_mask};
   assign template_capture = {b_capture, a_capture};
   assign template_end     = {b_end, a_end};
-  assign template_header  = {b_header, a_header};
 
   always_comb begin
     for (int k = 0; k < 8; k++) begin
@@ -232,20 +223,20 @@ module lane_compare (
       tmask[k]    = 1'b0;
       tcapture[k] = 1'b0;
       tend[k]     = 1'b0;
-      theader[k]  = 1'b0;
       for (int x = 0; x < 32; x++) begin
         if (offset_hot[x]) begin
           tbyte[k]    = tbyte[k] | template_bytes[8*(x+k) +: 8];
           tmask[k]    = tmask[k] | template_mask[x+k];
           tcapture[k] = tcapture[k] | template_capture[x+k];
           tend[k]     = tend[k] | template_end[x+k];
-          theader[k]  = theader[k] | template_header[x+k];
         end
       end
     end
   end
 
   // byte chain: position within the word as a one-hot over 0..8 template bytes consumed
+  logic [7:0]      theader;
+  logic [7:0]      letter;
   logic [7:0][7:0] equal;
   logic [8:0]      consumed_hot;
   logic [7:0]      captured;
@@ -255,10 +246,20 @@ module lane_compare (
   logic [7:0]      unexpected;
   logic            ended;
 
+  // received letters in either case
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      letter[i] = (data[8*i+6 +: 2] == 2'b01) & (data[8*i +: 5] != 5'd0) & (data[8*i +: 5] <= 5'd26);
+    end
+  end
+
+  // a letter may differ from its template byte in bit 5 when the byte's line is a header name
   always_comb begin
     for (int i = 0; i < 8; i++) begin
       for (int k = 0; k < 8; k++) begin
-        equal[i][k] = (k <= i) & (data[8*i +: 8] == tbyte[k]);
+        logic [7:0] difference;
+        difference  = data[8*i +: 8] ^ tbyte[k];
+        equal[i][k] = (k <= i) & (difference[7:6] == 2'b00) & (difference[4:0] == 5'd0) & (~difference[5] | (theader[k] & letter[i]));
       end
     end
   end
@@ -324,6 +325,20 @@ module lane_compare (
       low_after[n]      = {1'b0, pos[3:0]} + 5'(n);
       beyond_after[n]   = {1'b0, sum[4:0]} + {2'b00, word_count} > 6'd32;
     end
+  end
+
+  // header-name flag of each template byte, from the same line split as its mask bit
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      if (crossing_after[k]) begin
+        theader[k] = head_after[k] ? a_tail_flags[50] : b_tail_flags[50];
+      end else begin
+        theader[k] = head_after[k] ? a_head_flags[50] : a_tail_flags[50];
+      end
+    end
+  end
+
+  always_comb begin
     offset_next = 5'd0;
     crossing    = 1'b0;
     head_part   = 1'b0;
@@ -399,7 +414,6 @@ module lane_compare (
       a_capture    <= new_a_capture;
       a_end        <= new_a_end;
       a_end_any    <= new_a_end_any;
-      a_header     <= new_a_header;
       a_tail_flags <= port_a_flags;
     end else begin
       a_data       <= b_data;
@@ -407,7 +421,6 @@ module lane_compare (
       a_capture    <= b_capture;
       a_end        <= b_end;
       a_end_any    <= b_end_any;
-      a_header     <= b_header;
       a_tail_flags <= b_tail_flags;
     end
   end
@@ -418,7 +431,6 @@ module lane_compare (
     b_capture    <= new_b_capture;
     b_end        <= new_b_end;
     b_end_any    <= new_b_end_any;
-    b_header     <= new_b_header;
     b_tail_flags <= port_b_flags;
   end
 
--- a/rtl/lane_window.sv
+++ b/rtl/lane_window.sv
@@ -5,8 +5,7 @@ module lane_window (
   output logic [31:0] mask,
   output logic [31:0] capture,
   output logic [31:0] end_mark,
-  output logic        end_any,
-  output logic [31:0] header
+  output logic        end_any
 );
 
   // window byte i sits at line offset start+i, in the line of the first byte until the offset wraps
@@ -40,7 +39,6 @@ module lane_window (
   assign mask     = (rotated(head_flags[31:0], start) & head_part) | (rotated(tail_flags[31:0], start) & ~head_part);
   assign capture  = (head_capture & head_part) | (tail_capture & ~head_part);
   assign end_mark = (head_end & head_part) | (tail_end & ~head_part);
-  assign header   = (head_part & {32{head_flags[50]}}) | (~head_part & {32{tail_flags[50]}});
 
   // an end mark anywhere in the window, without reducing the 32 marks
   assign end_any = ((start != 5'd0) & head_flags[49] & (head_flags[48:44] >= start))
