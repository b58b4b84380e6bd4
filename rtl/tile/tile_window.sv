// Window, reference and candidate storage of the tile.
// Every bus input lands in a free-running port register and from there in
// its slot, which is written only on a valid beat. The lanes see the window
// as VIEWS consecutive beats around the rows of the step in the read stage,
// starting one beat above the step's first sample row.
module tile_window #(
  parameter int LANES = 5,
  parameter int VIEWS = 3
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic [47:0]                  cand_data,
  input  logic [191:0]                 win_data,
  input  logic [10:0]                  win_col,
  input  logic [3:0]                   win_row,
  input  logic [39:0]                  ref_data,
  input  logic [29:0]                  ref_weight,
  input  logic                         first_load,
  input  logic                         copy_load,
  input  logic                         cand_high_valid,
  input  logic [4:0]                   win_load,
  input  logic [4:0]                   ref_load,
  input  logic [4:0]                   step_position,
  input  logic [4:0]                   step_read,
  output logic [95:0]                  terms,
  output logic [VIEWS-1:0][191:0]      view_data,
  output logic [VIEWS-1:0][10:0]       view_col,
  output logic [VIEWS-1:0][3:0]        view_row,
  output logic [4:0][39:0]             ref_samples,
  output logic [4:0][29:0]             ref_weights
);

  // first beat of view 0 in step s
  function automatic int view_base(int step);
    return (step * LANES) / 5 - 1;
  endfunction

  logic [47:0]  cand_data_q;
  logic [191:0] win_data_q;
  logic [10:0]  win_col_q;
  logic [3:0]   win_row_q;
  logic [39:0]  ref_data_q;
  logic [29:0]  ref_weight_q;

  // port registers
  always_ff @(posedge clk) begin
    cand_data_q <= cand_data;
    win_data_q <= win_data;
    win_col_q <= win_col;
    win_row_q <= win_row;
    ref_data_q <= ref_data;
    ref_weight_q <= ref_weight;
  end

  // candidate: beat 0 held for one cycle, then both beats into the working copy
  logic        first_clk;
  logic        copy_clk;
  logic [47:0] first_terms;

  pme_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  pme_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge first_clk) begin
    first_terms <= cand_data_q;
  end

  // A missing beat 1 gives t3 to t5 of zero, as in stereo.
  always_ff @(posedge copy_clk) begin
    terms[47:0] <= first_terms;
    terms[95:48] <= cand_high_valid ? cand_data_q : '0;
  end

  // window and reference slots
  logic [4:0][191:0] slot_data;
  logic [4:0][10:0]  slot_col;
  logic [4:0][3:0]   slot_row;

  for (genvar b = 0; b < 5; b++) begin : g_slot
    logic         win_clk;
    logic         ref_clk;
    logic [191:0] data;
    logic [10:0]  col;
    logic [3:0]   row;
    logic [39:0]  samples;
    logic [29:0]  weights;

    pme_clock_gate u_win_gate (
      .clk         (clk),
      .enable      (win_load[b]),
      .test_enable (scan_en),
      .gated_clk   (win_clk)
    );

    pme_clock_gate u_ref_gate (
      .clk         (clk),
      .enable      (ref_load[b]),
      .test_enable (scan_en),
      .gated_clk   (ref_clk)
    );

    always_ff @(posedge win_clk) begin
      data <= win_data_q;
      col <= win_col_q;
      row <= win_row_q;
    end

    always_ff @(posedge ref_clk) begin
      samples <= ref_data_q;
      weights <= ref_weight_q;
    end

    assign slot_data[b] = data;
    assign slot_col[b] = col;
    assign slot_row[b] = row;
    assign ref_samples[b] = samples;
    assign ref_weights[b] = weights;
  end

  // The origins of the views are registered one cycle ahead of the read,
  // so the lanes subtract them from a register. A beat that is still in the
  // port register then (b = s + 2, six lanes only) is taken from there.
  logic                    origin_clk;
  logic [VIEWS-1:0][10:0]  origin_col;
  logic [VIEWS-1:0][3:0]   origin_row;

  pme_clock_gate u_origin_gate (
    .clk         (clk),
    .enable      (|step_position),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  for (genvar v = 0; v < VIEWS; v++) begin : g_view
    logic [4:0][10:0]  step_col;
    logic [4:0][3:0]   step_row;
    logic [4:0][191:0] step_data;

    for (genvar s = 0; s < 5; s++) begin : g_step
      localparam int BEAT = view_base(s) + v;

      if (BEAT < 0 || BEAT > 4) begin : g_none
        assign step_col[s] = '0;
        assign step_row[s] = '0;
        assign step_data[s] = '0;
      end else begin : g_beat
        if (BEAT <= s + 1) begin : g_slot
          assign step_col[s] = {11{step_position[s]}} & slot_col[BEAT];
          assign step_row[s] = {4{step_position[s]}} & slot_row[BEAT];
        end else begin : g_port
          assign step_col[s] = {11{step_position[s]}} & win_col_q;
          assign step_row[s] = {4{step_position[s]}} & win_row_q;
        end
        assign step_data[s] = {192{step_read[s]}} & slot_data[BEAT];
      end
    end

    assign origin_col[v] = step_col[0] | step_col[1] | step_col[2] | step_col[3] | step_col[4];
    assign origin_row[v] = step_row[0] | step_row[1] | step_row[2] | step_row[3] | step_row[4];

    // read view, selected by the step in the read stage
    assign view_data[v] = step_data[0] | step_data[1] | step_data[2] | step_data[3] | step_data[4];
  end

  always_ff @(posedge origin_clk) begin
    view_col <= origin_col;
    view_row <= origin_row;
  end

endmodule
