ERROR_LINE decoded at 0x06, where THRESHOLD is
Fails: reference error at row 0 of frame 0: LINE_ERROR 1 with ERROR_LINE 00000000
--- a/rtl/top/error_line.sv
+++ b/rtl/top/error_line.sv
@@ -41,7 +41,7 @@
   // and the mux stays as it was.
   always_comb begin
     error_line_word = '0;
-    if (hold_addr == 8'h07) begin
+    if (hold_addr == 8'h06) begin
       error_line_word[10:0] = row;
       error_line_word[12]   = ref_error;
       error_line_word[13]   = tgt_error;
