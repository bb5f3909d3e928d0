--- a/rtl/check_lane.sv
+++ b/rtl/check_lane.sv
@@ -43,7 +43,7 @@
   input  logic         cfg_req_valid,
   input  logic         cfg_req_write,
   input  logic [9:0]   cfg_req_addr,
-  // every lane register is cleared by any write, so the write data is not used
+  // only COMPARE_CONTROL stores write data, in bit 0
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]  cfg_req_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -72,6 +72,9 @@
     ingress_reset <= reset_stage;
   end
 
+  // COMPARE_CONTROL.EXACT_CASE, from the register unit
+  logic exact_case;
+
   // lane number, tied at the top
   logic [1:0] lane_number;
 
@@ -316,6 +319,7 @@
     .clk                      (clk),
     .rst                      (reset_stage),
     .scan_en                  (scan_en),
+    .exact_case               (exact_case),
     .word_valid               (word_valid),
     .word_data                (word_data),
     .word_count               (word_count),
@@ -562,6 +566,7 @@
     .cfg_req_valid    (cfg_req_valid),
     .cfg_req_write    (cfg_req_write),
     .cfg_req_addr     (cfg_req_addr),
+    .cfg_req_wdata    (cfg_req_wdata[0]),
     .cfg_rsp_valid    (cfg_rsp_valid),
     .cfg_rsp_error    (cfg_rsp_error),
     .cfg_rsp_rdata    (cfg_rsp_rdata),
@@ -576,7 +581,8 @@
     .latency          (latency),
     .loop_start       (word_take & word_last),
     .loop_stall       (waiting | hold),
-    .loop_end         (wb_valid)
+    .loop_end         (wb_valid),
+    .exact_case       (exact_case)
   );
 
 endmodule
--- a/rtl/lane_compare.sv
+++ b/rtl/lane_compare.sv
@@ -2,6 +2,7 @@
   input  logic              clk,
   input  logic              rst,
   input  logic              scan_en,
+  input  logic              exact_case,
 
   input  logic              word_valid,
   input  logic [63:0]       word_data,
@@ -327,13 +328,22 @@
     end
   end
 
+  // line flags as the fold reads them
+  logic head_header;
+  logic tail_header;
+  logic next_header;
+
+  assign head_header = a_head_flags[50] & ~exact_case;
+  assign tail_header = a_tail_flags[50] & ~exact_case;
+  assign next_header = b_tail_flags[50] & ~exact_case;
+
   // header-name flag of each template byte, from the same line split as its mask bit
   always_comb begin
     for (int k = 0; k < 8; k++) begin
       if (crossing_after[k]) begin
-        theader[k] = head_after[k] ? a_tail_flags[50] : b_tail_flags[50];
+        theader[k] = head_after[k] ? tail_header : next_header;
       end else begin
-        theader[k] = head_after[k] ? a_head_flags[50] : a_tail_flags[50];
+        theader[k] = head_after[k] ? head_header : tail_header;
       end
     end
   end
--- a/rtl/lane_registers.sv
+++ b/rtl/lane_registers.sv
@@ -5,6 +5,7 @@
   input  logic        cfg_req_valid,
   input  logic        cfg_req_write,
   input  logic [9:0]  cfg_req_addr,
+  input  logic        cfg_req_wdata,
   output logic        cfg_rsp_valid,
   output logic        cfg_rsp_error,
   output logic [31:0] cfg_rsp_rdata,
@@ -20,7 +21,9 @@
   input  logic [5:0]  latency,
   input  logic        loop_start,
   input  logic        loop_stall,
-  input  logic        loop_end
+  input  logic        loop_end,
+
+  output logic        exact_case
 );
 
   logic reset;
@@ -68,7 +71,22 @@
     end
   end
 
-  // counters, cleared by any write; offset 7 is not used
+  // compare control at offset 7, which no counter uses. Its data bit is taken
+  // from the port a cycle after the request, under a two-cycle path: the top
+  // holds cfg_req_wdata from a request until that request's response.
+  logic control;
+
+  assign control = request_addr == 10'd7;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      exact_case <= 1'b0;
+    end else if (request & request_write & control) begin
+      exact_case <= cfg_req_wdata;
+    end
+  end
+
+  // counters, cleared by any write
   logic [8:0][31:0] counter;
   logic [8:0]       bump;
   logic [3:0]       index;
@@ -140,8 +158,14 @@
     end else begin
       cfg_rsp_valid <= request;
       if (request) begin
-        cfg_rsp_error <= ~known;
-        cfg_rsp_rdata <= (known & ~request_write) ? read_value : 32'd0;
+        cfg_rsp_error <= ~known & ~control;
+        if (known & ~request_write) begin
+          cfg_rsp_rdata <= read_value;
+        end else if (control & ~request_write) begin
+          cfg_rsp_rdata <= {31'd0, exact_case};
+        end else begin
+          cfg_rsp_rdata <= 32'd0;
+        end
       end
     end
   end
