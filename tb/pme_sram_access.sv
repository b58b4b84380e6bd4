// Enable, read and write counts of each SRAM at its macro's pins
`timescale 1ns/1ps

module pme_sram_access #(
  parameter string MACRO = ""
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic ce_in,
  input logic we_in
);

  string  path;
  logic   counting = 1'b0;
  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  longint unknown = 0;

  // the macro is the parent scope
  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
  end

  // From the first edge after the bench releases core_rst_n, so that the
  // power-on reset is left out and later resets are counted.
  always @(posedge core_clk) begin
    if ($sampled(core_rst_n) === 1'b1) begin
      counting = 1'b1;
    end
    if (counting) begin
      cycles++;
      if ($isunknown($sampled(ce_in)) || $sampled(ce_in) && $isunknown($sampled(we_in))) begin
        unknown++;
      end else if ($sampled(ce_in) && $sampled(we_in)) begin
        writes++;
      end else if ($sampled(ce_in)) begin
        reads++;
      end
    end
  end

  final begin
    $display("SRAM_ACCESS %s macro=%s cycles=%0d reads=%0d writes=%0d unknown=%0d",
             path, MACRO, cycles, reads, writes, unknown);
  end

endmodule

bind fakeram_256x64 pme_sram_access #(.MACRO("fakeram_256x64")) u_sram_access (
  .core_clk   (pme_tb.core_clk),
  .core_rst_n (pme_tb.core_rst_n),
  .ce_in,
  .we_in
);

bind fakeram7_256x256 pme_sram_access #(.MACRO("fakeram7_256x256")) u_sram_access (
  .core_clk   (pme_tb.core_clk),
  .core_rst_n (pme_tb.core_rst_n),
  .ce_in,
  .we_in
);
