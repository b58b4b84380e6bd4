Only TGT is set when both streams err
Fails: both streams in one cycle, rows 9 and 12: ERROR_LINE reads 0000200c, expected 0000300c
--- a/rtl/top/line_error_row.sv
+++ b/rtl/top/line_error_row.sv
@@ -20,7 +20,7 @@
   always_ff @(posedge core_clk) begin
     error_tgt_row <= tgt_row;
     error_ref_row <= ref_row;
-    error_ref     <= ref_error;
+    error_ref     <= ref_error && !tgt_error;
     error_tgt     <= tgt_error;
   end
 
