ROW bit 10 stuck at 0
Fails: target error at row 1365 of frame 0: ERROR_LINE reads 00002155, expected 00002555
--- a/rtl/top/line_error_row.sv
+++ b/rtl/top/line_error_row.sv
@@ -15,7 +15,7 @@
   // These load in every cycle, because they are used only with line_error.
   // The target's row is kept when both streams err.
   always_ff @(posedge core_clk) begin
-    error_row <= tgt_error ? tgt_row : ref_row;
+    error_row <= (tgt_error ? tgt_row : ref_row) & 11'h3FF;
     error_ref <= ref_error;
     error_tgt <= tgt_error;
   end
