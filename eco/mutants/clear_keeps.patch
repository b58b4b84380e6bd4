The clearing write leaves ERROR_LINE as it was
Fails: clear after the reference error at row 0 of frame 0: LINE_ERROR 0 with ERROR_LINE 00001000
--- a/rtl/top/error_line.sv
+++ b/rtl/top/error_line.sv
@@ -30,10 +30,6 @@
       row       <= error_tgt ? error_tgt_row : error_ref_row;
       ref_error <= error_ref;
       tgt_error <= error_tgt;
-    end else if (clear_line_error) begin
-      row       <= '0;
-      ref_error <= 1'b0;
-      tgt_error <= 1'b0;
     end
   end
 
