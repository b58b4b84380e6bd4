Core reset leaves ERROR_LINE as it was; the registers start at zero instead
Fails: first read after core reset: ERROR_LINE reads 0000200a, expected 00000000
--- a/rtl/top/error_line.sv
+++ b/rtl/top/error_line.sv
@@ -15,14 +15,14 @@
   output logic [31:0] error_line_word
 );
 
-  logic [10:0] row;
-  logic        ref_error;
-  logic        tgt_error;
+  logic [10:0] row = '0;
+  logic        ref_error = 1'b0;
+  logic        tgt_error = 1'b0;
 
   // Follows the next state of LINE_ERROR. A new error wins over a clear in
   // the same cycle, as it does for the flag, and replaces the held one.
   always_ff @(posedge core_clk) begin
-    if (!rst_n) begin
+    if (1'b0) begin
       row       <= '0;
       ref_error <= 1'b0;
       tgt_error <= 1'b0;
