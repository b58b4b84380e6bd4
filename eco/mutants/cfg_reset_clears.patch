cfg_rst_n clears ERROR_LINE as core reset does
Fails: first read after cfg_rst_n: ERROR_LINE reads 00000000, expected 00001003
--- a/rtl/top/csr.sv
+++ b/rtl/top/csr.sv
@@ -240,7 +240,7 @@
 
   error_line u_error_line (
     .core_clk         (core_clk),
-    .rst_n            (rst_n),
+    .rst_n            (rst_n && cfg_rst_n),
     .line_error       (line_error),
     .error_tgt_row    (error_tgt_row),
     .error_ref_row    (error_ref_row),
