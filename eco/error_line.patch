ERROR_LINE (release 1.4): row and stream of the first line error at register 0x07, ORed into the read data after the frozen mux
--- a/rtl/top/csr.sv
+++ b/rtl/top/csr.sv
@@ -23,6 +23,10 @@ module csr (
   input  logic         frame_start,
   input  logic         frame_busy,
   input  logic         line_error,
+  input  logic [10:0]  error_tgt_row,
+  input  logic [10:0]  error_ref_row,
+  input  logic         error_ref,
+  input  logic         error_tgt,
   input  logic         frame_done,
 
   output logic         enable,
@@ -231,6 +235,23 @@ module csr (
     end
   end
 
+  // ERROR_LINE
+  logic [31:0] error_line_word;
+
+  error_line u_error_line (
+    .core_clk         (core_clk),
+    .rst_n            (rst_n),
+    .line_error       (line_error),
+    .error_tgt_row    (error_tgt_row),
+    .error_ref_row    (error_ref_row),
+    .error_ref        (error_ref),
+    .error_tgt        (error_tgt),
+    .line_error_flag  (line_error_flag),
+    .clear_line_error (clear_line_error),
+    .hold_addr        (hold_addr),
+    .error_line_word  (error_line_word)
+  );
+
   // read data, held for the cfg_clk side
   logic [31:0] register_value;
 
@@ -260,7 +281,7 @@ module csr (
 
   always_ff @(posedge core_clk) begin
     if (access && !hold_we) begin
-      read_data <= register_value;
+      read_data <= register_value | error_line_word;
     end
   end
 
--- /dev/null
+++ b/rtl/top/error_line.sv
@@ -0,0 +1,51 @@
+// ERROR_LINE: row and stream of the first line error since LINE_ERROR was cleared
+module error_line (
+  input  logic        core_clk,
+  input  logic        rst_n,
+
+  input  logic        line_error,
+  input  logic [10:0] error_tgt_row,
+  input  logic [10:0] error_ref_row,
+  input  logic        error_ref,
+  input  logic        error_tgt,
+  input  logic        line_error_flag,
+  input  logic        clear_line_error,
+  input  logic [7:0]  hold_addr,
+
+  output logic [31:0] error_line_word
+);
+
+  logic [10:0] row;
+  logic        ref_error;
+  logic        tgt_error;
+
+  // Follows the next state of LINE_ERROR. A new error wins over a clear in
+  // the same cycle, as it does for the flag, and replaces the held one.
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      row       <= '0;
+      ref_error <= 1'b0;
+      tgt_error <= 1'b0;
+    end else if (line_error && (!line_error_flag || clear_line_error)) begin
+      row       <= error_tgt ? error_tgt_row : error_ref_row;
+      ref_error <= error_ref;
+      tgt_error <= error_tgt;
+    end else if (clear_line_error) begin
+      row       <= '0;
+      ref_error <= 1'b0;
+      tgt_error <= 1'b0;
+    end
+  end
+
+  // The read mux in csr gives zero at 0x07, so csr ORs this word in after it
+  // and the mux stays as it was.
+  always_comb begin
+    error_line_word = '0;
+    if (hold_addr == 8'h07) begin
+      error_line_word[10:0] = row;
+      error_line_word[12]   = ref_error;
+      error_line_word[13]   = tgt_error;
+    end
+  end
+
+endmodule
--- /dev/null
+++ b/rtl/top/line_error_row.sv
@@ -0,0 +1,27 @@
+// Row and stream of a line error, registered beside line_error
+module line_error_row (
+  input  logic        core_clk,
+
+  input  logic        tgt_error,
+  input  logic        ref_error,
+  input  logic [10:0] tgt_row,
+  input  logic [10:0] ref_row,
+
+  output logic [10:0] error_tgt_row,
+  output logic [10:0] error_ref_row,
+  output logic        error_ref,
+  output logic        error_tgt
+);
+
+  // These load in every cycle, because they are used only with line_error.
+  // Both rows are kept and csr picks one by the registered stream bits: a
+  // select by the error terms themselves sat on their late path, which a
+  // metal-only change could not close.
+  always_ff @(posedge core_clk) begin
+    error_tgt_row <= tgt_row;
+    error_ref_row <= ref_row;
+    error_ref     <= ref_error;
+    error_tgt     <= tgt_error;
+  end
+
+endmodule
--- a/rtl/top/pme_top.sv
+++ b/rtl/top/pme_top.sv
@@ -111,6 +111,10 @@ module pme_top (
   logic         frame_start;
   logic         frame_busy;
   logic         line_error;
+  logic [10:0]  error_tgt_row;
+  logic [10:0]  error_ref_row;
+  logic         error_ref;
+  logic         error_tgt;
   logic         frame_done;
 
   csr u_csr (
@@ -128,6 +132,10 @@ module pme_top (
     .frame_start (frame_start),
     .frame_busy  (frame_busy),
     .line_error  (line_error),
+    .error_tgt_row (error_tgt_row),
+    .error_ref_row (error_ref_row),
+    .error_ref   (error_ref),
+    .error_tgt   (error_tgt),
     .frame_done  (frame_done),
     .enable      (enable),
     .mode        (mode),
@@ -162,6 +170,10 @@ module pme_top (
     .frame_start       (frame_start),
     .frame_busy        (frame_busy),
     .line_error        (line_error),
+    .error_tgt_row     (error_tgt_row),
+    .error_ref_row     (error_ref_row),
+    .error_ref         (error_ref),
+    .error_tgt         (error_tgt),
     .s_axis_ref_tdata  (s_axis_ref_tdata),
     .s_axis_ref_tvalid (s_axis_ref_tvalid),
     .s_axis_ref_tready (s_axis_ref_tready),
--- a/rtl/top/stream_in.sv
+++ b/rtl/top/stream_in.sv
@@ -13,6 +13,10 @@ module stream_in (
   output logic        frame_start,
   output logic        frame_busy,
   output logic        line_error,
+  output logic [10:0] error_tgt_row,
+  output logic [10:0] error_ref_row,
+  output logic        error_ref,
+  output logic        error_tgt,
 
   input  logic [63:0] s_axis_ref_tdata,
   input  logic        s_axis_ref_tvalid,
@@ -206,4 +210,16 @@ module stream_in (
     end
   end
 
+  line_error_row u_line_error_row (
+    .core_clk  (core_clk),
+    .tgt_error (error[0]),
+    .ref_error (error[1]),
+    .tgt_row   (row[0]),
+    .ref_row   (row[1]),
+    .error_tgt_row (error_tgt_row),
+    .error_ref_row (error_ref_row),
+    .error_ref (error_ref),
+    .error_tgt (error_tgt)
+  );
+
 endmodule
