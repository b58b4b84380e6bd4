// One sample lane: it scores one sample of the patch in each step.
// Sample k = step * LANES + LANE passes through position, window read, two
// interpolation stages and the thresholded, weighted difference, one stage
// a cycle. The read looks into every view that the window offers and keeps
// beats b-1 to b+1 of the sample's row. We split each beat into the even and
// odd pixels of its two 12-pixel halves, so a column pair costs four 6:1
// byte muxes a view.
module pme_lane #(
  parameter int LANES = 5,
  parameter int LANE  = 0,
  parameter int VIEWS = 3
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    mode,
  input  logic [11:0]             threshold,
  input  logic [95:0]             terms,
  input  logic [4:0]              step_ahead,
  input  logic [4:0]              step_position,
  input  logic [4:0]              step_read,
  input  logic [4:0]              step_interp1,
  input  logic [4:0]              step_interp2,
  input  logic [4:0]              step_difference,
  input  logic [VIEWS-1:0][191:0] view_data,
  input  logic [VIEWS-1:0][10:0]  view_col,
  input  logic [VIEWS-1:0][3:0]   view_row,
  input  logic [4:0][39:0]        ref_samples,
  input  logic [4:0][29:0]        ref_weights,
  output logic [11:0]             term
);

  // sample of each step
  function automatic int sample(int step);
    return step * LANES + LANE;
  endfunction

  function automatic bit sample_used(int step);
    return sample(step) < 25;
  endfunction

  function automatic int sample_row(int step);
    return sample_used(step) ? sample(step) / 5 : 4;
  endfunction

  function automatic int sample_col(int step);
    return sample_used(step) ? sample(step) % 5 : 2;
  endfunction

  // per-step constants, bit or field s for step s
  function automatic logic [4:0] used_table();
    logic [4:0] flags;
    for (int s = 0; s < 5; s++) begin
      flags[s] = sample_used(s);
    end
    return flags;
  endfunction

  // index 0: sign, 1: magnitude 1, 2: magnitude 2 of (index - 2)
  function automatic logic [4:0] step_table(bit vertical, int kind);
    logic [4:0] flags;
    int half;
    for (int s = 0; s < 5; s++) begin
      half = (vertical ? sample_row(s) : sample_col(s)) - 2;
      case (kind)
        0: flags[s] = half < 0;
        1: flags[s] = half == 1 || half == -1;
        default: flags[s] = half == 2 || half == -2;
      endcase
    end
    return flags;
  endfunction

  // dx + 1 and dy, in whole pixels
  function automatic logic [24:0] offset_table(bit vertical);
    logic [24:0] values;
    for (int s = 0; s < 5; s++) begin
      if (vertical) begin
        values[5 * s +: 5] = 5'(2 * sample_row(s) - 4);
      end else begin
        values[5 * s +: 5] = 5'(2 * sample_col(s) - 3);
      end
    end
    return values;
  endfunction

  // first view of the lane: its row above the step's first row
  function automatic logic [9:0] view_offset_table();
    logic [9:0] values;
    for (int s = 0; s < 5; s++) begin
      values[2 * s +: 2] = 2'(sample_row(s) - (s * LANES) / 5);
    end
    return values;
  endfunction

  // beats b-1, b and b+1 that exist
  function automatic logic [4:0] allowed_table(int u);
    logic [4:0] flags;
    for (int s = 0; s < 5; s++) begin
      flags[s] = sample_used(s) && sample_row(s) - 1 + u >= 0 && sample_row(s) - 1 + u <= 4;
    end
    return flags;
  endfunction

  localparam logic [4:0]      X_NEG = step_table(1'b0, 0);
  localparam logic [4:0]      X_ONE = step_table(1'b0, 1);
  localparam logic [4:0]      X_TWO = step_table(1'b0, 2);
  localparam logic [4:0]      Y_NEG = step_table(1'b1, 0);
  localparam logic [4:0]      Y_ONE = step_table(1'b1, 1);
  localparam logic [4:0]      Y_TWO = step_table(1'b1, 2);
  localparam logic [24:0]     X_OFFSET = offset_table(1'b0);
  localparam logic [24:0]     Y_OFFSET = offset_table(1'b1);
  localparam logic [9:0]      VIEW_OFFSET = view_offset_table();
  localparam logic [4:0]      ALLOWED_0 = allowed_table(0);
  localparam logic [4:0]      ALLOWED_1 = allowed_table(1);
  localparam logic [4:0]      ALLOWED_2 = allowed_table(2);
  localparam logic [4:0]      USED = used_table();

  // Constants are picked by the one-hot step with step 0 as the default, so
  // a constant that is equal in every step costs no logic.
  function automatic logic pick_flag(logic [4:0] step, logic [4:0] flags);
    logic value;
    value = flags[0];
    for (int s = 1; s < 5; s++) begin
      if (step[s]) begin
        value = flags[s];
      end
    end
    return value;
  endfunction

  function automatic logic [4:0] pick_offset(logic [4:0] step, logic [24:0] values);
    logic [4:0] value;
    value = values[4:0];
    for (int s = 1; s < 5; s++) begin
      if (step[s]) begin
        value = values[5 * s +: 5];
      end
    end
    return value;
  endfunction

  function automatic logic [1:0] pick_view(logic [4:0] step, logic [9:0] values);
    logic [1:0] value;
    value = values[1:0];
    for (int s = 1; s < 5; s++) begin
      if (step[s]) begin
        value = values[2 * s +: 2];
      end
    end
    return value;
  endfunction

  // t * 2e for e in -2..2, inverted when negative; the caller adds the one
  function automatic logic [25:0] slope_term(logic [15:0] t, logic one, logic two, logic negative);
    logic [25:0] scaled;
    if (two) begin
      scaled = {{8{t[15]}}, t, 2'b00};
    end else if (one) begin
      scaled = {{9{t[15]}}, t, 1'b0};
    end else begin
      scaled = '0;
    end
    return negative ? ~scaled : scaled;
  endfunction

  // clock gates
  logic position_clk;
  logic read_clk;
  logic interp1_clk;
  logic interp2_clk;
  logic difference_clk;

  pme_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (|step_position),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  pme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|step_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  pme_clock_gate u_interp1_gate (
    .clk         (clk),
    .enable      (|step_interp1),
    .test_enable (scan_en),
    .gated_clk   (interp1_clk)
  );

  pme_clock_gate u_interp2_gate (
    .clk         (clk),
    .enable      (|step_interp2),
    .test_enable (scan_en),
    .gated_clk   (interp2_clk)
  );

  pme_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (|step_difference),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  // Copies of the position and read steps, one cycle after step_ahead. The
  // constants below are picked from them, so that the step bits of the
  // sequencer drive only the clock gates. The copies need no reset, because
  // the stages that use them are clocked only when the sequencer's own bits
  // enable their gates.
  logic [4:0] position_step;
  logic [4:0] read_step;

  always_ff @(posedge clk) begin
    position_step <= step_ahead;
    read_step <= position_step;
  end

  // position
  logic        x_neg;
  logic        x_one;
  logic        x_two;
  logic        y_neg;
  logic        y_one;
  logic        y_two;
  logic [4:0]  x_offset;
  logic [4:0]  y_offset;
  logic [1:0]  carry_in;
  // bits below 1/64 pixel only carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] u_sum;
  logic [25:0] v_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign x_neg = pick_flag(position_step, X_NEG);
  assign x_one = pick_flag(position_step, X_ONE);
  assign x_two = pick_flag(position_step, X_TWO);
  assign y_neg = pick_flag(position_step, Y_NEG);
  assign y_one = pick_flag(position_step, Y_ONE);
  assign y_two = pick_flag(position_step, Y_TWO);
  assign x_offset = pick_offset(position_step, X_OFFSET);
  assign y_offset = pick_offset(position_step, Y_OFFSET);
  assign carry_in = {x_neg & y_neg, x_neg ^ y_neg};

  // The offsets go in at bit 14: u_sum is U + ((dx + 1) << 14) and v_sum is
  // V + (dy << 14), so bits 24:14 give ix + 1 and iy directly.
  assign u_sum = {{2{terms[15]}}, terms[15:0], 6'b0, carry_in}
               + slope_term(terms[31:16], x_one, x_two, x_neg)
               + slope_term(terms[47:32], y_one, y_two, y_neg)
               + {{7{x_offset[4]}}, x_offset, 14'b0};

  assign v_sum = {{2{terms[63]}}, terms[63:48], 6'b0, carry_in}
               + slope_term(terms[79:64], x_one, x_two, x_neg)
               + slope_term(terms[95:80], y_one, y_two, y_neg)
               + {{7{y_offset[4]}}, y_offset, 14'b0};

  logic [10:0] column_q;
  logic [10:0] row_q;
  logic [5:0]  fx_q;
  logic [5:0]  fy_q;

  always_ff @(posedge position_clk) begin
    column_q <= u_sum[24:14];
    row_q <= v_sum[24:14];
    fx_q <= u_sum[13:8];
    fy_q <= v_sum[13:8];
  end

  // window read
  logic [1:0] view_offset;
  logic [2:0] allowed;

  assign view_offset = pick_view(read_step, VIEW_OFFSET);
  assign allowed[0] = pick_flag(read_step, ALLOWED_0);
  assign allowed[1] = pick_flag(read_step, ALLOWED_1);
  assign allowed[2] = pick_flag(read_step, ALLOWED_2);

  // Every view is read, and the step then picks the three views of the
  // sample's beats from the few bytes and flags that each read gives. Picking
  // the views first would put a 192-bit multiplexer ahead of the reads.
  // Per view, column is the place of P01 in the beat (c + 1) and row that of
  // P00 against the beat's first row. A flow beat is two rows of 12, a
  // stereo beat one row of 24 made of the same two halves.
  logic [VIEWS-1:0][7:0] view_top00;
  logic [VIEWS-1:0][7:0] view_top01;
  logic [VIEWS-1:0][7:0] view_bottom00;
  logic [VIEWS-1:0][7:0] view_bottom01;
  logic [VIEWS-1:0]      view_held00;
  logic [VIEWS-1:0]      view_held01;
  logic [VIEWS-1:0]      view_held10;
  logic [VIEWS-1:0]      view_held11;

  for (genvar v = 0; v < VIEWS; v++) begin : g_view
    logic [191:0] data;
    logic [11:0]  column;
    logic [11:0]  row;
    logic [3:0]   even;
    logic         column00_in;
    logic         column01_in;
    logic         row_zero;
    logic         top_in;
    logic         bottom_in;
    logic [5:0]   even0_select;
    logic [5:0]   even1_select;
    logic [5:0]   odd0_select;
    logic [5:0]   odd1_select;
    logic [7:0]   even0;
    logic [7:0]   even1;
    logic [7:0]   odd0;
    logic [7:0]   odd1;
    logic [7:0]   top_even;
    logic [7:0]   top_odd;
    logic [7:0]   bottom_even;
    logic [7:0]   bottom_odd;

    assign data = view_data[v];
    assign column = {column_q[10], column_q} - {view_col[v][10], view_col[v]};
    assign row = {row_q[10], row_q} - {{8{view_row[v][3]}}, view_row[v]};

    // columns held: P00 for column 1 to width, P01 for column 0 to width - 1
    assign column00_in = !column[11] && column != '0 && column <= (mode ? 12'd12 : 12'd24);
    assign column01_in = !column[11] && column < (mode ? 12'd12 : 12'd24);
    assign row_zero = row == '0;
    assign top_in = row_zero || (mode && row == 12'd1);
    assign bottom_in = (mode && row_zero) || row == '1;

    // even pixel 2 * even, odd pixel 2 * even + 1 if column is odd, else 2 * even - 1
    assign even = column[4:1];

    always_comb begin
      for (int i = 0; i < 6; i++) begin
        even0_select[i] = even == 4'(i);
        even1_select[i] = even == 4'(mode ? i : i + 6);
        odd0_select[i] = column[0] ? even == 4'(i) : even == 4'(i + 1);
        odd1_select[i] = column[0] ? even == 4'(mode ? i : i + 6) : even == 4'(mode ? i + 1 : i + 7);
      end
    end

    always_comb begin
      even0 = '0;
      even1 = '0;
      odd0 = '0;
      odd1 = '0;
      for (int i = 0; i < 6; i++) begin
        even0 |= {8{even0_select[i]}} & data[16 * i +: 8];
        odd0 |= {8{odd0_select[i]}} & data[16 * i + 8 +: 8];
        even1 |= {8{even1_select[i]}} & data[96 + 16 * i +: 8];
        odd1 |= {8{odd1_select[i]}} & data[96 + 16 * i + 8 +: 8];
      end
    end

    // stereo takes whichever half holds the pixel, flow the row given by row
    assign top_even = ({8{!mode || row_zero}} & even0) | ({8{!mode || !row_zero}} & even1);
    assign top_odd = ({8{!mode || row_zero}} & odd0) | ({8{!mode || !row_zero}} & odd1);
    assign bottom_even = ({8{!mode || !row_zero}} & even0) | ({8{!mode || row_zero}} & even1);
    assign bottom_odd = ({8{!mode || !row_zero}} & odd0) | ({8{!mode || row_zero}} & odd1);

    assign view_top00[v] = column[0] ? top_even : top_odd;
    assign view_top01[v] = column[0] ? top_odd : top_even;
    assign view_bottom00[v] = column[0] ? bottom_even : bottom_odd;
    assign view_bottom01[v] = column[0] ? bottom_odd : bottom_even;

    assign view_held00[v] = column00_in && top_in;
    assign view_held01[v] = column01_in && top_in;
    assign view_held10[v] = column00_in && bottom_in;
    assign view_held11[v] = column01_in && bottom_in;
  end

  // Beat b - 1 + u of the lane's sample row is view u + view_offset. The
  // flags are moved to the beats, and the chosen beat is moved back to its
  // view, so that the bytes pass only the last AND-OR.
  logic [2:0][VIEWS-1:0] beat_view;
  logic [2:0]            held00;
  logic [2:0]            held01;
  logic [2:0]            held10;
  logic [2:0]            held11;

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      beat_view[u] = VIEWS'(1) << u;
      for (int o = 1; o < VIEWS - u; o++) begin
        if (view_offset == 2'(o)) begin
          beat_view[u] = VIEWS'(1) << (u + o);
        end
      end
      held00[u] = allowed[u] && |(beat_view[u] & view_held00);
      held01[u] = allowed[u] && |(beat_view[u] & view_held01);
      held10[u] = allowed[u] && |(beat_view[u] & view_held10);
      held11[u] = allowed[u] && |(beat_view[u] & view_held11);
    end
  end

  // A pixel comes from the lowest beat that holds it, else from the lowest
  // beat that holds its vertical partner, else from the partner's last beat.
  function automatic logic [7:0] pick_pixel(logic [2:0][VIEWS-1:0] views,
                                            logic [2:0] own_held, logic [VIEWS-1:0][7:0] own,
                                            logic [2:0] partner_held, logic [VIEWS-1:0][7:0] partner);
    logic             none;
    logic [5:0]       select;
    logic [VIEWS-1:0] own_view;
    logic [VIEWS-1:0] partner_view;
    logic [7:0]       value;
    none = own_held == '0;
    select[0] = own_held[0];
    select[1] = !own_held[0] && own_held[1];
    select[2] = !own_held[0] && !own_held[1] && own_held[2];
    select[3] = none && partner_held[0];
    select[4] = none && !partner_held[0] && partner_held[1];
    select[5] = none && !partner_held[0] && !partner_held[1];
    own_view = '0;
    partner_view = '0;
    for (int u = 0; u < 3; u++) begin
      own_view |= {VIEWS{select[u]}} & views[u];
      partner_view |= {VIEWS{select[u + 3]}} & views[u];
    end
    value = '0;
    for (int v = 0; v < VIEWS; v++) begin
      value |= {8{own_view[v]}} & own[v];
      value |= {8{partner_view[v]}} & partner[v];
    end
    return value;
  endfunction

  logic       sample_valid;

  // A pixel that no beat holds takes its vertical partner. A pixel of zero
  // weight may be anything.
  assign sample_valid = (|held00 || |held10) && (fx_q == '0 || |held01 || |held11);

  logic [7:0] p00_q;
  logic [7:0] p01_q;
  logic [7:0] p10_q;
  logic [7:0] p11_q;
  logic [5:0] read_fx_q;
  logic [5:0] read_fx_copy_q;
  logic [5:0] read_fy_q;
  logic       read_valid_q;

  always_ff @(posedge read_clk) begin
    p00_q <= pick_pixel(beat_view, held00, view_top00, held10, view_bottom00);
    p10_q <= pick_pixel(beat_view, held10, view_bottom00, held00, view_top00);
    p01_q <= pick_pixel(beat_view, held01, view_top01, held11, view_bottom01);
    p11_q <= pick_pixel(beat_view, held11, view_bottom01, held01, view_top01);
    read_fx_q <= fx_q;
    read_fx_copy_q <= fx_q;
    read_fy_q <= fy_q;
    read_valid_q <= sample_valid;
  end

  // Each blend a (64 - f) + b f is written as the sum of a and the rows
  // (f[i] ? b : a) << i, because 64 - f = ~f + 1 for six bits. That gives
  // seven rows of muxed operands, with no subtraction ahead of the adder tree.
  function automatic logic [19:0] blend(logic [13:0] a, logic [13:0] b, logic [5:0] f);
    return 20'(a) + 20'(f[0] ? b : a) + (20'(f[1] ? b : a) << 1) + (20'(f[2] ? b : a) << 2)
         + (20'(f[3] ? b : a) << 3) + (20'(f[4] ? b : a) << 4) + (20'(f[5] ? b : a) << 5);
  endfunction

  // interpolation, first stage: the two rows along x, each row with its own
  // copy of fx to halve the load on the selects
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] top_row;
  logic [19:0] bottom_row;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_row = blend(14'(p00_q), 14'(p01_q), read_fx_q);
  assign bottom_row = blend(14'(p10_q), 14'(p11_q), read_fx_copy_q);

  logic [13:0] top_row_q;
  logic [13:0] bottom_row_q;
  logic [5:0]  interp_fy_q;
  logic [5:0]  interp_fy_copy_q;
  logic        interp_valid_q;

  always_ff @(posedge interp1_clk) begin
    top_row_q <= top_row[13:0];
    bottom_row_q <= bottom_row[13:0];
    interp_fy_q <= read_fy_q;
    interp_fy_copy_q <= read_fy_q;
    interp_valid_q <= read_valid_q;
  end

  // interpolation, second stage: along y with rounding, the upper seven bits
  // of the rows with their own copy of fy
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] weighted;
  /* verilator lint_on UNUSEDSIGNAL */

  assign weighted = blend(14'(top_row_q[6:0]), 14'(bottom_row_q[6:0]), interp_fy_q)
                  + (blend(14'(top_row_q[13:7]), 14'(bottom_row_q[13:7]), interp_fy_copy_q) << 7) + 20'd128;

  logic [11:0] target_q;
  logic        target_valid_q;
  logic [7:0]  reference_q;
  logic [5:0]  weight_q;

  // reference sample of the step, one stage ahead of its use
  logic [4:0][7:0] step_reference;
  logic [4:0][5:0] step_weight;
  logic [7:0]      reference;
  logic [5:0]      weight;

  for (genvar s = 0; s < 5; s++) begin : g_reference
    localparam int ROW = sample_row(s);
    localparam int COL = sample_col(s);

    assign step_reference[s] = {8{step_interp2[s]}} & ref_samples[ROW][8 * COL +: 8];
    assign step_weight[s] = {6{step_interp2[s]}} & ref_weights[ROW][6 * COL +: 6];
  end

  assign reference = step_reference[0] | step_reference[1] | step_reference[2] | step_reference[3] | step_reference[4];
  assign weight = step_weight[0] | step_weight[1] | step_weight[2] | step_weight[3] | step_weight[4];

  always_ff @(posedge interp2_clk) begin
    target_q <= weighted[19:8];
    target_valid_q <= interp_valid_q;
    reference_q <= reference;
    weight_q <= weight;
  end

  // difference, threshold and weight
  logic [11:0] reference_value;
  logic [11:0] magnitude;
  logic        over;
  logic [11:0] limited;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        active;

  // |I - R| > THR is tested on I - R and R - I beside the subtraction
  assign reference_value = {reference_q, 4'b0};
  assign magnitude = target_q >= reference_value ? target_q - reference_value : reference_value - target_q;
  assign over = {1'b0, target_q} > {1'b0, reference_value} + {1'b0, threshold}
             || {1'b0, reference_value} > {1'b0, target_q} + {1'b0, threshold};
  assign limited = (!target_valid_q || over) ? threshold : magnitude;
  assign product = limited * weight_q;
  assign active = pick_flag(step_difference, USED);

  always_ff @(posedge difference_clk) begin
    term <= active ? product[17:6] : '0;
  end

endmodule
