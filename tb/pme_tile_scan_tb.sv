// Scan shift run of a stitched pme_tile netlist
`timescale 1ns/1ps
module pme_tile_scan_tb;

  logic       clk;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  scan_shift #(.CHAINS(5)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: scan_en high and the synchronous reset released
  pme_tile dut (
    .core_clk   (clk),
    .rst_n      (1'b1),
    .cand_valid (1'b0),
    .cand_beat  (1'b0),
    .cand_data  (48'd0),
    .win_valid  (1'b0),
    .win_beat   (3'd0),
    .win_data   (192'd0),
    .win_col    (11'd0),
    .win_row    (4'd0),
    .ref_valid  (1'b0),
    .ref_beat   (3'd0),
    .ref_data   (40'd0),
    .ref_weight (30'd0),
    .threshold  (12'd0),
    .mode       (1'b0),
    .cost       (),
    .cost_valid (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
