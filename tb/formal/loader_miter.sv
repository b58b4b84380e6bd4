// The window loader and its mutant side by side on the same inputs
module loader_miter (
  input logic          rst_n,
  input logic          mode,
  input logic [10:0]   width,
  input logic [10:0]   height,
  input logic          frame_start,
  input logic          field_valid,
  input logic [95:0]   field_hyp,
  input logic [10:0]   tgt_rows_ready,
  input logic [1023:0] tgt_read_data_n,
  input logic          ref_ready,
  input logic          issue
);

  logic core_clk;

  formal_clock u_clock (.clk (core_clk));

  typedef struct packed {
    logic          field_pop;
    logic [10:0]   tgt_rows_done;
    logic [15:0]   tgt_read_enable;
    logic [127:0]  tgt_read_address;
    logic          tgt_read_step;
    logic          px_valid;
    logic [95:0]   px_hyp;
    logic [10:0]   px_x;
    logic [10:0]   px_y;
    logic          px_last;
    logic          win_valid;
    logic [2:0]    win_beat;
    logic [191:0]  win_data;
    logic [10:0]   win_col;
    logic [3:0]    win_row;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  window_loader u_original (
    .core_clk, .rst_n, .scan_en (1'b0), .mode, .width, .height, .frame_start,
    .field_valid, .field_hyp, .field_pop (original.field_pop),
    .tgt_rows_ready, .tgt_rows_done (original.tgt_rows_done),
    .tgt_read_enable (original.tgt_read_enable), .tgt_read_address (original.tgt_read_address),
    .tgt_read_step (original.tgt_read_step), .tgt_read_data_n, .ref_ready,
    .px_valid (original.px_valid), .px_hyp (original.px_hyp), .px_x (original.px_x),
    .px_y (original.px_y), .px_last (original.px_last), .issue,
    .win_valid (original.win_valid), .win_beat (original.win_beat), .win_data (original.win_data),
    .win_col (original.win_col), .win_row (original.win_row)
  );

  window_loader_mutant u_mutant (
    .core_clk, .rst_n, .scan_en (1'b0), .mode, .width, .height, .frame_start,
    .field_valid, .field_hyp, .field_pop (mutant.field_pop),
    .tgt_rows_ready, .tgt_rows_done (mutant.tgt_rows_done),
    .tgt_read_enable (mutant.tgt_read_enable), .tgt_read_address (mutant.tgt_read_address),
    .tgt_read_step (mutant.tgt_read_step), .tgt_read_data_n, .ref_ready,
    .px_valid (mutant.px_valid), .px_hyp (mutant.px_hyp), .px_x (mutant.px_x),
    .px_y (mutant.px_y), .px_last (mutant.px_last), .issue,
    .win_valid (mutant.win_valid), .win_beat (mutant.win_beat), .win_data (mutant.win_data),
    .win_col (mutant.win_col), .win_row (mutant.win_row)
  );

  loader_env #(.ASSUME (1'b1)) u_env (
    .core_clk, .rst_n, .scan_en (1'b0), .mode, .width, .height, .frame_start, .field_valid,
    .field_pop (original.field_pop), .issue, .px_valid (original.px_valid)
  );

`ifndef LEMMA
`ifdef VALID_WIN_DATA
  // The tiles load win_data only with win_valid, so it is compared only then.
  outputs_t original_seen;
  outputs_t mutant_seen;

  always_comb begin
    original_seen = original;
    mutant_seen   = mutant;
    if (!original.win_valid) begin
      original_seen.win_data = '0;
      mutant_seen.win_data   = '0;
    end
  end

  always @(posedge core_clk) begin
    assert (original_seen == mutant_seen);
  end
`else
  always @(posedge core_clk) begin
    assert (original == mutant);
  end
`endif
`endif

  // registers that stay equal and the mutant's own lemmas
  `include "proof.svh"

endmodule
