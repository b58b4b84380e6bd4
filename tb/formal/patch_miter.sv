// The reference patch and its mutant side by side on the same inputs
module patch_miter (
  input logic         rst_n,
  input logic [10:0]  width,
  input logic [10:0]  height,
  input logic [383:0] weights,
  input logic         frame_start,
  input logic [10:0]  ref_rows_ready,
  input logic [639:0] ref_read_data,
  input logic         issue
);

  logic core_clk;

  formal_clock u_clock (.clk (core_clk));

  typedef struct packed {
    logic [10:0] ref_rows_done;
    logic [9:0]  ref_read_enable;
    logic [7:0]  ref_read_address;
    logic        ref_ready;
    logic        ref_valid;
    logic [2:0]  ref_beat;
    logic [39:0] ref_data;
    logic [29:0] ref_weight;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  ref_patch u_original (
    .core_clk, .rst_n, .scan_en (1'b0), .width, .height, .weights, .frame_start,
    .ref_rows_ready, .ref_rows_done (original.ref_rows_done),
    .ref_read_enable (original.ref_read_enable), .ref_read_address (original.ref_read_address),
    .ref_read_data, .issue, .ref_ready (original.ref_ready), .ref_valid (original.ref_valid),
    .ref_beat (original.ref_beat), .ref_data (original.ref_data), .ref_weight (original.ref_weight)
  );

  ref_patch_mutant u_mutant (
    .core_clk, .rst_n, .scan_en (1'b0), .width, .height, .weights, .frame_start,
    .ref_rows_ready, .ref_rows_done (mutant.ref_rows_done),
    .ref_read_enable (mutant.ref_read_enable), .ref_read_address (mutant.ref_read_address),
    .ref_read_data, .issue, .ref_ready (mutant.ref_ready), .ref_valid (mutant.ref_valid),
    .ref_beat (mutant.ref_beat), .ref_data (mutant.ref_data), .ref_weight (mutant.ref_weight)
  );

  patch_env #(.ASSUME (1'b1)) u_env (
    .core_clk, .rst_n, .scan_en (1'b0), .width, .height, .frame_start, .issue,
    .ref_ready (original.ref_ready)
  );

`ifndef LEMMA
  always @(posedge core_clk) begin
    assert (original == mutant);
  end
`endif

  // registers that stay equal and the mutant's own lemmas
  `include "proof.svh"

endmodule
