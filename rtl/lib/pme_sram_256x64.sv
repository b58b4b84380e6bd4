// Line SRAM, 256 words of 64 bits
// The macro's clock runs through a clock gate of its own that opens in
// exactly the cycles in which ce_in is high, since the macro draws its clock
// pin energy on every edge whatever ce_in is. ce_in keeps its own connection,
// so a gate that opened too often would cost power but never data. In shift
// the test enable opens the gate.
module pme_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  pme_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
