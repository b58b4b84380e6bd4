ERROR_LINE takes every error, so a later error replaces the first
Fails: a second and a third error while LINE_ERROR is set: ERROR_LINE reads 00001005, expected 00001002
--- a/rtl/top/error_line.sv
+++ b/rtl/top/error_line.sv
@@ -26,7 +26,7 @@
       row       <= '0;
       ref_error <= 1'b0;
       tgt_error <= 1'b0;
-    end else if (line_error && (!line_error_flag || clear_line_error)) begin
+    end else if (line_error) begin
       row       <= error_tgt ? error_tgt_row : error_ref_row;
       ref_error <= error_ref;
       tgt_error <= error_tgt;
