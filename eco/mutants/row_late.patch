ROW is taken a cycle after REF and TGT, so a read one cycle after the capture sees a torn value
Fails: reference error at row 3 of frame 0 meeting a read: ERROR_LINE reads 00001000, expected 00001003
--- a/rtl/top/error_line.sv
+++ b/rtl/top/error_line.sv
@@ -18,25 +18,39 @@
   logic [10:0] row;
   logic        ref_error;
   logic        tgt_error;
+  logic        capture;
+  logic        row_load;
+  logic [10:0] row_next;
 
   // Follows the next state of LINE_ERROR. A new error wins over a clear in
   // the same cycle, as it does for the flag, and replaces the held one.
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
-      row       <= '0;
       ref_error <= 1'b0;
       tgt_error <= 1'b0;
     end else if (line_error && (!line_error_flag || clear_line_error)) begin
-      row       <= error_tgt ? error_tgt_row : error_ref_row;
       ref_error <= error_ref;
       tgt_error <= error_tgt;
     end else if (clear_line_error) begin
-      row       <= '0;
       ref_error <= 1'b0;
       tgt_error <= 1'b0;
     end
   end
 
+  assign capture = line_error && (!line_error_flag || clear_line_error);
+
+  always_ff @(posedge core_clk) begin
+    row_load <= rst_n && capture;
+    row_next <= error_tgt ? error_tgt_row : error_ref_row;
+    if (!rst_n) begin
+      row <= '0;
+    end else if (row_load) begin
+      row <= row_next;
+    end else if (clear_line_error && !capture) begin
+      row <= '0;
+    end
+  end
+
   // The read mux in csr gives zero at 0x07, so csr ORs this word in after it
   // and the mux stays as it was.
   always_comb begin
