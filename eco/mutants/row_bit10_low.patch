ROW bit 10 stuck at 0
Fails: target error at row 1365 of frame 0: ERROR_LINE reads 00002155, expected 00002555
--- a/rtl/top/error_line.sv
+++ b/rtl/top/error_line.sv
@@ -27,7 +27,7 @@
       ref_error <= 1'b0;
       tgt_error <= 1'b0;
     end else if (line_error && (!line_error_flag || clear_line_error)) begin
-      row       <= error_tgt ? error_tgt_row : error_ref_row;
+      row       <= (error_tgt ? error_tgt_row : error_ref_row) & 11'h3FF;
       ref_error <= error_ref;
       tgt_error <= error_tgt;
     end else if (clear_line_error) begin
