// Tile of the engine: scores one candidate hypothesis of a pixel.
// The window, reference and candidate arrive on the tile buses in tile
// cycles 0 to 7 and land in slots. LANES lanes then take the 25 samples in
// five steps, one step a cycle from cycle 3, and the cost leaves in cycle 13.
module pme_tile #(
  parameter int LANES = 6
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         cand_valid,
  input  logic         cand_beat,
  input  logic [47:0]  cand_data,
  input  logic         win_valid,
  input  logic [2:0]   win_beat,
  input  logic [191:0] win_data,
  input  logic [10:0]  win_col,
  input  logic [3:0]   win_row,
  input  logic         ref_valid,
  input  logic [2:0]   ref_beat,
  input  logic [39:0]  ref_data,
  input  logic [29:0]  ref_weight,
  input  logic [11:0]  threshold,
  input  logic         mode,
  output logic [15:0]  cost,
  output logic         cost_valid,
  input  logic         scan_en,
  // Scan is stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out
);

  // beats of the window that one step reads: b-1 to b+1 of each of its rows
  function automatic int view_count();
    int widest;
    int rows;
    widest = 1;
    for (int s = 0; s * LANES < 25; s++) begin
      rows = (s * LANES + LANES - 1 < 24 ? s * LANES + LANES - 1 : 24) / 5 - (s * LANES) / 5 + 1;
      widest = rows > widest ? rows : widest;
    end
    return widest + 2;
  endfunction

  localparam int VIEWS = view_count();

  assign scan_out = '0;

  // settings
  logic [11:0] threshold_q;
  logic        mode_q;

  always_ff @(posedge core_clk) begin
    threshold_q <= threshold;
    mode_q <= mode;
  end

  // sequencing
  logic        reset_n;
  logic        cand_high_valid;
  logic [4:0]  win_load;
  logic [4:0]  ref_load;
  logic [12:1] pixel_cycle;

  tile_control u_control (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .cand_valid      (cand_valid),
    .cand_beat       (cand_beat),
    .win_valid       (win_valid),
    .win_beat        (win_beat),
    .ref_valid       (ref_valid),
    .ref_beat        (ref_beat),
    .reset_n         (reset_n),
    .cand_high_valid (cand_high_valid),
    .win_load        (win_load),
    .ref_load        (ref_load),
    .pixel_cycle     (pixel_cycle)
  );

  // storage
  logic [95:0]               terms;
  logic [VIEWS-1:0][191:0]   view_data;
  logic [VIEWS-1:0][10:0]    view_col;
  logic [VIEWS-1:0][3:0]     view_row;
  logic [4:0][39:0]          ref_samples;
  logic [4:0][29:0]          ref_weights;

  tile_window #(
    .LANES (LANES),
    .VIEWS (VIEWS)
  ) u_window (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .cand_data       (cand_data),
    .win_data        (win_data),
    .win_col         (win_col),
    .win_row         (win_row),
    .ref_data        (ref_data),
    .ref_weight      (ref_weight),
    .first_load      (pixel_cycle[1]),
    .copy_load       (pixel_cycle[2]),
    .cand_high_valid (cand_high_valid),
    .win_load        (win_load),
    .ref_load        (ref_load),
    .step_position   (pixel_cycle[7:3]),
    .step_read       (pixel_cycle[8:4]),
    .terms           (terms),
    .view_data       (view_data),
    .view_col        (view_col),
    .view_row        (view_row),
    .ref_samples     (ref_samples),
    .ref_weights     (ref_weights)
  );

  // lanes
  logic [LANES-1:0][11:0] lane_terms;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    pme_lane #(
      .LANES (LANES),
      .LANE  (j),
      .VIEWS (VIEWS)
    ) u_lane (
      .clk             (core_clk),
      .scan_en         (scan_en),
      .mode            (mode_q),
      .threshold       (threshold_q),
      .terms           (terms),
      .step_ahead      (pixel_cycle[6:2]),
      .step_position   (pixel_cycle[7:3]),
      .step_read       (pixel_cycle[8:4]),
      .step_interp1    (pixel_cycle[9:5]),
      .step_interp2    (pixel_cycle[10:6]),
      .step_difference (pixel_cycle[11:7]),
      .view_data       (view_data),
      .view_col        (view_col),
      .view_row        (view_row),
      .ref_samples     (ref_samples),
      .ref_weights     (ref_weights),
      .term            (lane_terms[j])
    );
  end

  // cost
  tile_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .step_accumulate (pixel_cycle[12:8]),
    .terms           (lane_terms),
    .cost            (cost),
    .cost_valid      (cost_valid)
  );

endmodule
