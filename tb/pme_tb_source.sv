// AXI4-Stream source: offers beats 0 to beats-1 of a list, with random gaps
`timescale 1ns/1ps

module pme_tb_source (
  input  logic clk,
  input  logic running,
  input  int   beats,
  input  int   limit,
  input  int   gap_percent,
  input  int   gap_max,
  input  logic ready,
  output logic valid,
  output int   index
);

  int next;
  int idle;

  // The beat on offer is list entry index, which also counts the beats taken.
  // A beat once offered stays until it transfers, so gaps fall between beats.
  always @(posedge clk) begin
    if (!running) begin
      valid <= 1'b0;
      index <= 0;
      idle <= 0;
    end else begin
      next = index;
      if (valid && ready) begin
        next = index + 1;
      end
      index <= next;
      if (valid && !ready) begin
        valid <= 1'b1;
      end else if (idle > 0) begin
        valid <= 1'b0;
        idle <= idle - 1;
      end else if (next < beats && next < limit && $urandom_range(99) < gap_percent) begin
        valid <= 1'b0;
        idle <= $urandom_range(gap_max);
      end else begin
        valid <= next < beats && next < limit;
      end
    end
  end

endmodule
