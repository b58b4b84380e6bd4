// Unknown clock pins and enables of the SRAMs in the four-state reset run
`timescale 1ns/1ps

package pme_reset_x_sram_totals;
  int     srams = 0;
  int     failing = 0;
  longint samples = 0;
endpackage

// Registers that drive a gate enable clear at the first core_clk edge of
// reset, and the gate's latch takes that enable in the low phase after it.
// So ce_in must be known from that edge on and the clock pin from the
// falling edge after it. Both are checked from that falling edge, at every
// change and at every edge of core_clk.
module pme_reset_x_sram_check (
  input logic core_clk,
  input logic clk,
  input logic ce_in
);

  string  path;
  logic   checking = 1'b0;
  longint unknown = 0;
  realtime first = 0.0;
  realtime last = 0.0;

  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
    pme_reset_x_sram_totals::srams++;
    @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
  end

  task automatic sample();
    pme_reset_x_sram_totals::samples++;
    if ($isunknown({clk, ce_in})) begin
      if (unknown == 0) begin
        first = $realtime;
        pme_reset_x_sram_totals::failing++;
        $display("SRAM_X unknown at %s: clk %b, ce_in %b at %0.3f ns", path, clk, ce_in, $realtime);
      end
      last = $realtime;
      unknown++;
    end
  endtask

  always @(clk or ce_in or checking) begin
    if (checking) begin
      sample();
    end
  end

  always @(core_clk) begin
    if (checking) begin
      sample();
    end
  end

  final begin
    if (unknown != 0) begin
      $display("SRAM_X %s: %0d unknown samples from %0.3f to %0.3f ns", path, unknown, first, last);
    end
  end

endmodule

module pme_reset_x_sram_verdict #(
  parameter int SRAMS = 30
);

  import pme_reset_x_sram_totals::*;

  final begin
    if (srams == SRAMS && failing == 0 && samples > 0) begin
      $display("SRAM_X PASS: %0d SRAMs, no unknown clock pin or ce_in in %0d samples", srams, samples);
    end else begin
      $display("SRAM_X FAIL: %0d of %0d SRAMs bound, %0d with an unknown clock pin or ce_in, %0d samples",
               srams, SRAMS, failing, samples);
      $error("an SRAM clock pin or ce_in is unknown after the first reset cycle");
    end
  end

endmodule

bind fakeram_256x64 pme_reset_x_sram_check u_reset_x_sram_check (
  .core_clk (pme_reset_x_tb.core_clk),
  .clk,
  .ce_in
);

bind fakeram7_256x256 pme_reset_x_sram_check u_reset_x_sram_check (
  .core_clk (pme_reset_x_tb.core_clk),
  .clk,
  .ce_in
);

bind pme_top pme_reset_x_sram_verdict u_reset_x_sram_verdict ();
