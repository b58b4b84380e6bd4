The reference stream's row is kept when both streams err
Fails: both streams in one cycle, rows 9 and 12: ERROR_LINE reads 00003009, expected 0000300c
--- a/rtl/top/error_line.sv
+++ b/rtl/top/error_line.sv
@@ -27,7 +27,7 @@
       ref_error <= 1'b0;
       tgt_error <= 1'b0;
     end else if (line_error && (!line_error_flag || clear_line_error)) begin
-      row       <= error_tgt ? error_tgt_row : error_ref_row;
+      row       <= error_ref ? error_ref_row : error_tgt_row;
       ref_error <= error_ref;
       tgt_error <= error_tgt;
     end else if (clear_line_error) begin
