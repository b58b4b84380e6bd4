ROW bit 0 stuck at 1
Fails: reference error at row 0 of frame 0: ERROR_LINE reads 00001001, expected 00001000
--- a/rtl/top/line_error_row.sv
+++ b/rtl/top/line_error_row.sv
@@ -15,7 +15,7 @@
   // These load in every cycle, because they are used only with line_error.
   // The target's row is kept when both streams err.
   always_ff @(posedge core_clk) begin
-    error_row <= tgt_error ? tgt_row : ref_row;
+    error_row <= (tgt_error ? tgt_row : ref_row) | 11'h001;
     error_ref <= ref_error;
     error_tgt <= tgt_error;
   end
