The reference stream's row is kept when both streams err
Fails: both streams in one cycle, rows 9 and 12: ERROR_LINE reads 00003009, expected 0000300c
--- a/rtl/top/line_error_row.sv
+++ b/rtl/top/line_error_row.sv
@@ -15,7 +15,7 @@
   // These load in every cycle, because they are used only with line_error.
   // The target's row is kept when both streams err.
   always_ff @(posedge core_clk) begin
-    error_row <= tgt_error ? tgt_row : ref_row;
+    error_row <= ref_error ? ref_row : tgt_row;
     error_ref <= ref_error;
     error_tgt <= tgt_error;
   end
