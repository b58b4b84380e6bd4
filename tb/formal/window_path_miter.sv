// Two copies of the spine and a tile, with win_data free while win_valid is low
module window_path_miter (
  input logic          rst_n,
  input logic          cand_valid,
  input logic          cand_beat,
  input logic [575:0]  cand_data,
  input logic          win_valid,
  input logic [2:0]    win_beat,
  input logic [191:0]  win_data,
  input logic [191:0]  other_win_data,
  input logic [10:0]   win_col,
  input logic [3:0]    win_row,
  input logic          ref_valid,
  input logic [2:0]    ref_beat,
  input logic [39:0]   ref_data,
  input logic [29:0]   ref_weight,
  input logic [11:0]   threshold,
  input logic          mode,
  input logic [11:1]   tile_cost_valid,
  input logic [191:16] tile_cost,
  input logic [4:0]    scan_in
);

  logic core_clk;

  formal_clock u_clock (.clk (core_clk));

  // what leaves the spine and the tile
  typedef struct packed {
    logic          tile_rst_n;
    logic          tile_cand_valid;
    logic          tile_cand_beat;
    logic [575:0]  tile_cand_data;
    logic          tile_win_valid;
    logic [2:0]    tile_win_beat;
    logic [191:0]  tile_win_data;
    logic [10:0]   tile_win_col;
    logic [3:0]    tile_win_row;
    logic          tile_ref_valid;
    logic [2:0]    tile_ref_beat;
    logic [39:0]   tile_ref_data;
    logic [29:0]   tile_ref_weight;
    logic [11:0]   tile_threshold;
    logic          tile_mode;
    logic          cost_valid;
    logic [95:0]   cost;
    logic [5:0]    cost_odd;
    logic [15:0]   tile_cost;
    logic          tile_cost_valid;
    logic [4:0]    scan_out;
  } outputs_t;

  outputs_t first;
  outputs_t second;

  // first copy
  spine_regs u_spine_first (
    .core_clk, .rst_n, .cand_valid, .cand_beat, .cand_data,
    .win_valid, .win_beat, .win_data, .win_col, .win_row,
    .ref_valid, .ref_beat, .ref_data, .ref_weight, .threshold, .mode,
    .tile_rst_n (first.tile_rst_n), .tile_cand_valid (first.tile_cand_valid),
    .tile_cand_beat (first.tile_cand_beat), .tile_cand_data (first.tile_cand_data),
    .tile_win_valid (first.tile_win_valid), .tile_win_beat (first.tile_win_beat),
    .tile_win_data (first.tile_win_data), .tile_win_col (first.tile_win_col),
    .tile_win_row (first.tile_win_row), .tile_ref_valid (first.tile_ref_valid),
    .tile_ref_beat (first.tile_ref_beat), .tile_ref_data (first.tile_ref_data),
    .tile_ref_weight (first.tile_ref_weight), .tile_threshold (first.tile_threshold),
    .tile_mode (first.tile_mode),
    .tile_cost_valid ({tile_cost_valid, first.tile_cost_valid}),
    .tile_cost ({tile_cost, first.tile_cost}),
    .cost_valid (first.cost_valid), .cost (first.cost), .cost_odd (first.cost_odd)
  );

  pme_tile u_tile_first (
    .core_clk, .rst_n (first.tile_rst_n), .cand_valid (first.tile_cand_valid),
    .cand_beat (first.tile_cand_beat), .cand_data (first.tile_cand_data[47:0]),
    .win_valid (first.tile_win_valid), .win_beat (first.tile_win_beat),
    .win_data (first.tile_win_data), .win_col (first.tile_win_col), .win_row (first.tile_win_row),
    .ref_valid (first.tile_ref_valid), .ref_beat (first.tile_ref_beat),
    .ref_data (first.tile_ref_data), .ref_weight (first.tile_ref_weight),
    .threshold (first.tile_threshold), .mode (first.tile_mode),
    .cost (first.tile_cost), .cost_valid (first.tile_cost_valid),
    .scan_en (1'b0), .scan_in, .scan_out (first.scan_out)
  );

  // second copy, with its own win_data
  spine_regs u_spine_second (
    .core_clk, .rst_n, .cand_valid, .cand_beat, .cand_data,
    .win_valid, .win_beat, .win_data (other_win_data), .win_col, .win_row,
    .ref_valid, .ref_beat, .ref_data, .ref_weight, .threshold, .mode,
    .tile_rst_n (second.tile_rst_n), .tile_cand_valid (second.tile_cand_valid),
    .tile_cand_beat (second.tile_cand_beat), .tile_cand_data (second.tile_cand_data),
    .tile_win_valid (second.tile_win_valid), .tile_win_beat (second.tile_win_beat),
    .tile_win_data (second.tile_win_data), .tile_win_col (second.tile_win_col),
    .tile_win_row (second.tile_win_row), .tile_ref_valid (second.tile_ref_valid),
    .tile_ref_beat (second.tile_ref_beat), .tile_ref_data (second.tile_ref_data),
    .tile_ref_weight (second.tile_ref_weight), .tile_threshold (second.tile_threshold),
    .tile_mode (second.tile_mode),
    .tile_cost_valid ({tile_cost_valid, second.tile_cost_valid}),
    .tile_cost ({tile_cost, second.tile_cost}),
    .cost_valid (second.cost_valid), .cost (second.cost), .cost_odd (second.cost_odd)
  );

  pme_tile u_tile_second (
    .core_clk, .rst_n (second.tile_rst_n), .cand_valid (second.tile_cand_valid),
    .cand_beat (second.tile_cand_beat), .cand_data (second.tile_cand_data[47:0]),
    .win_valid (second.tile_win_valid), .win_beat (second.tile_win_beat),
    .win_data (second.tile_win_data), .win_col (second.tile_win_col), .win_row (second.tile_win_row),
    .ref_valid (second.tile_ref_valid), .ref_beat (second.tile_ref_beat),
    .ref_data (second.tile_ref_data), .ref_weight (second.tile_ref_weight),
    .threshold (second.tile_threshold), .mode (second.tile_mode),
    .cost (second.tile_cost), .cost_valid (second.tile_cost_valid),
    .scan_en (1'b0), .scan_in, .scan_out (second.scan_out)
  );

  // the only input that the copies do not share
  always @(posedge core_clk) begin
    if (win_valid) begin
      assume (other_win_data == win_data);
    end
  end

  // tile_win_data is a free-running copy and may differ while tile_win_valid is low
  outputs_t first_seen;
  outputs_t second_seen;

  always_comb begin
    first_seen  = first;
    second_seen = second;
    if (!first.tile_win_valid) begin
      first_seen.tile_win_data  = '0;
      second_seen.tile_win_data = '0;
    end
  end

  always @(posedge core_clk) begin
    assert (first_seen == second_seen);
    assert (u_tile_first.terms == u_tile_second.terms);
    assert (u_tile_first.view_data == u_tile_second.view_data);
    assert (u_tile_first.view_col == u_tile_second.view_col);
    assert (u_tile_first.view_row == u_tile_second.view_row);
    assert (u_tile_first.ref_samples == u_tile_second.ref_samples);
    assert (u_tile_first.ref_weights == u_tile_second.ref_weights);
    assert (u_tile_first.win_load == u_tile_second.win_load);
    assert (u_tile_first.pixel_cycle == u_tile_second.pixel_cycle);
  end

  // registers that stay equal and the lemmas
  `include "claims.svh"
  `include "window_path.svh"

endmodule
