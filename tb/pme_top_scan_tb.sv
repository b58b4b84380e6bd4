// Scan shift run of a stitched pme_top netlist with its tiles
`timescale 1ns/1ps
module pme_top_scan_tb;

  logic        clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_shift #(.CHAINS(16)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: scan_en and test_mode high, both resets released, and
  // cfg_clk in phase with core_clk at the same 100 MHz
  pme_top dut (
    .core_clk            (clk),
    .core_rst_n          (1'b1),
    .cfg_clk             (clk),
    .cfg_rst_n           (1'b1),
    .s_axis_ref_tdata    (64'd0),
    .s_axis_ref_tvalid   (1'b0),
    .s_axis_ref_tready   (),
    .s_axis_ref_tlast    (1'b0),
    .s_axis_ref_tuser    (1'b0),
    .s_axis_tgt_tdata    (64'd0),
    .s_axis_tgt_tvalid   (1'b0),
    .s_axis_tgt_tready   (),
    .s_axis_tgt_tlast    (1'b0),
    .s_axis_tgt_tuser    (1'b0),
    .s_axis_field_tdata  (128'd0),
    .s_axis_field_tvalid (1'b0),
    .s_axis_field_tready (),
    .s_axis_field_tlast  (1'b0),
    .s_axis_field_tuser  (1'b0),
    .m_axis_field_tdata  (),
    .m_axis_field_tvalid (),
    .m_axis_field_tready (1'b0),
    .m_axis_field_tlast  (),
    .m_axis_field_tuser  (),
    .csr_req             (1'b0),
    .csr_we              (1'b0),
    .csr_addr            (8'd0),
    .csr_wdata           (32'd0),
    .csr_rdata           (),
    .csr_ack             (),
    .scan_en             (1'b1),
    .test_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

endmodule
