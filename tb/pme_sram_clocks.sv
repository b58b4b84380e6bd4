// Clock pulses at each SRAM against its ce_in, in func
`timescale 1ns/1ps

package pme_sram_clock_totals;
  int     srams = 0;
  int     checked = 0;
  int     failing = 0;
  longint cycles = 0;
  longint faults = 0;
endpackage

// The macro's clock must rise at exactly the core_clk edges at which ce_in is
// high. Its rises are counted from one falling edge of core_clk to the next,
// which holds one rising edge, so that the count never races the edge itself.
module pme_sram_clock_check (
  input logic core_clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic test_mode,
  input logic clk,
  input logic ce_in
);

  string  path;
  logic   started = 1'b0;
  logic   armed = 1'b0;
  logic   expected = 1'b0;
  int     pulses = 0;
  longint pulsed = 0;
  longint cycles = 0;
  longint faults = 0;
  longint unknown = 0;

  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
    pme_sram_clock_totals::srams++;
  end

  function automatic void count_fault();
    if (faults == 0) begin
      pme_sram_clock_totals::failing++;
    end
    faults++;
    pme_sram_clock_totals::faults++;
  endfunction

  always @(posedge clk) begin
    pulses++;
  end

  always @(clk) begin
    if (started && $isunknown(clk)) begin
      if (unknown == 0) begin
        $display("SRAM_CLOCK FAULT %s: clock unknown at %0.3f ns", path, $realtime);
      end
      unknown++;
      count_fault();
    end
  end

  // ce_in as the edge sees it, from the release of the bench's core reset
  always @(posedge core_clk) begin
    if ($sampled(core_rst_n) === 1'b1) begin
      started = 1'b1;
    end
    armed = started && $sampled(scan_en) === 1'b0 && $sampled(test_mode) === 1'b0;
    expected = $sampled(ce_in);
  end

  always @(negedge core_clk) begin
    if (armed) begin
      if (cycles == 0) begin
        pme_sram_clock_totals::checked++;
      end
      cycles++;
      pulsed += pulses;
      pme_sram_clock_totals::cycles++;
      if ($isunknown(expected) || pulses != (expected ? 1 : 0)) begin
        if (faults < 3) begin
          $display("SRAM_CLOCK FAULT %s: %0d clock pulses with ce_in %b at the edge before %0.3f ns",
                   path, pulses, expected, $realtime);
        end
        count_fault();
      end
    end
    pulses = 0;
  end

  final begin
    $display("SRAM_CLOCK %s cycles=%0d pulses=%0d faults=%0d unknown_clock=%0d", path, cycles, pulsed, faults,
             unknown);
  end

endmodule

// One verdict for the run, bound into the top
module pme_sram_clock_verdict #(
  parameter int SRAMS = 30
);

  import pme_sram_clock_totals::*;

  final begin
    if (srams == SRAMS && checked == SRAMS && faults == 0) begin
      $display("SRAM CLOCKS PASS: %0d SRAMs, %0d SRAM cycles checked, every clock pulse with ce_in high",
               srams, cycles);
    end else begin
      $display("SRAM CLOCKS FAIL: %0d of %0d SRAMs bound, %0d checked, %0d failing, %0d faults in %0d SRAM cycles",
               srams, SRAMS, checked, failing, faults, cycles);
      $error("SRAM clock pulses do not follow ce_in");
    end
  end

endmodule

bind fakeram_256x64 pme_sram_clock_check u_sram_clock_check (
  .core_clk   (pme_tb.core_clk),
  .core_rst_n (pme_tb.core_rst_n),
  .scan_en    (pme_tb.dut.scan_en),
  .test_mode  (pme_tb.dut.test_mode),
  .clk,
  .ce_in
);

bind fakeram7_256x256 pme_sram_clock_check u_sram_clock_check (
  .core_clk   (pme_tb.core_clk),
  .core_rst_n (pme_tb.core_rst_n),
  .scan_en    (pme_tb.dut.scan_en),
  .test_mode  (pme_tb.dut.test_mode),
  .clk,
  .ce_in
);

bind pme_top pme_sram_clock_verdict u_sram_clock_verdict ();
