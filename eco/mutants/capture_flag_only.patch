ERROR_LINE takes an error only while LINE_ERROR is clear, so an error in the cycle of the clearing write is lost from ERROR_LINE
Fails: error edge 0 edges from the clearing write: LINE_ERROR 1 with ERROR_LINE 00000000
--- a/rtl/top/error_line.sv
+++ b/rtl/top/error_line.sv
@@ -26,7 +26,7 @@
       row       <= '0;
       ref_error <= 1'b0;
       tgt_error <= 1'b0;
-    end else if (line_error && (!line_error_flag || clear_line_error)) begin
+    end else if (line_error && !line_error_flag) begin
       row       <= error_tgt ? error_tgt_row : error_ref_row;
       ref_error <= error_ref;
       tgt_error <= error_tgt;
