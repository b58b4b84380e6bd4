// Turns each pixel's anchor into its five target window beats. Beats enter a
// fixed pipeline one per step, read their words from their own line in
// consecutive steps and leave formed after seven steps (six in flow). The
// whole pipeline, the line buffer's data registers included, steps only while
// beats must move, so it holds the next pixel in place until its issue and
// then sends the five beats in five cycles. Rows clamped to the top or bottom
// image row share one read of that line, kept in a five-word edge ring.
module window_loader (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          mode,
  input  logic [10:0]   width,
  input  logic [10:0]   height,
  input  logic          frame_start,

  input  logic          field_valid,
  input  logic [95:0]   field_hyp,
  output logic          field_pop,

  input  logic [10:0]   tgt_rows_ready,
  output logic [10:0]   tgt_rows_done,
  output logic [15:0]   tgt_read_enable,
  output logic [127:0]  tgt_read_address,
  output logic          tgt_read_step,
  input  logic [1023:0] tgt_read_data_n,

  input  logic          ref_ready,

  output logic          px_valid,
  output logic [95:0]   px_hyp,
  output logic [10:0]   px_x,
  output logic [10:0]   px_y,
  output logic          px_last,
  input  logic          issue,

  output logic          win_valid,
  output logic [2:0]    win_beat,
  output logic [191:0]  win_data,
  output logic [10:0]   win_col,
  output logic [3:0]    win_row
);

  // what a pixel's own hypothesis gives, worked out at the head of the queue
  typedef struct packed {
    logic [4:0][10:0] column;
    logic [2:0]       row_shift;
    logic             slope_down;
  } anchor_t;

  // first half of a pixel plan: rows, edge rows and the shared row's extent
  typedef struct packed {
    logic [10:0]      x;
    logic [11:0]      need;
    logic             last_in_row;
    logic [12:0]      top_row;
    logic [4:0]       bottom_offset;
    logic             reading;
    logic             slots;
    logic [2:0]       reader;
    logic [9:0]       follow;
    logic             edge_half;
    logic [3:0]       edge_line;
    logic [12:0]      start_first;
    logic [12:0]      start_last;
  } draft_t;

  // pixel plan, one a pixel
  typedef struct packed {
    logic [10:0]         x;
    logic                last_in_row;
    logic [12:0]         top_row;
    logic [4:0]          bottom_offset;
    logic [2:0]          row_shift;
    logic [4:0][10:0]    column;
    logic                reading;
    logic                slots;
    logic [2:0]          reader;
    logic [9:0]          follow;
    logic                edge_half;
    logic [3:0]          edge_line;
    logic [10:0]         ring_base;
    logic                early_base;
    logic                extra;
    logic                extra_high;
    logic [10:0]         union_start;
    logic [2:0]          union_words;
    logic                slot_shift;
  } plan_t;

  // what a beat reads, up to the last capture
  typedef struct packed {
    logic       read0;
    logic [3:0] line0;
    logic       read1;
    logic [3:0] line1;
    logic [2:0] beat;
    logic       slot;
    logic       extra;
    logic       extra_high;
    logic       early;
    logic [3:0] edge_line;
  } fetch_t;

  // word addresses, while the beat reads
  typedef struct packed {
    logic [10:0] base;
    logic [7:0]  edge_address;
  } address_t;

  // how the beat is formed
  typedef struct packed {
    logic               first;
    logic               row_end;
    logic [10:0]        column;
    logic [3:0]         row;
    logic [12:0]        start;
    logic               ring0;
    logic               ring1;
    logic [1:0]         ring_start;
    logic               plus0;
    logic               plus1;
    logic               keep;
    logic               keep_extra;
    logic               keep_half;
  } shape_t;

  logic clear;

  assign clear = !rst_n || frame_start;

  // frame constants
  logic        flow;
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic [7:0]  last_word;
  logic [10:0] last_column;
  logic [10:0] second_last_column;
  logic [10:0] last_row;
  logic [3:0]  column_offset;

  logic        mode_copy;
  logic [10:0] width_copy;
  logic [10:0] height_copy;

  // The active set comes from far away, so it is copied twice. The constants
  // are good from the fourth cycle of a frame, which is when the first anchor
  // can be worked out.
  always_ff @(posedge core_clk) begin
    mode_copy          <= mode;
    width_copy         <= width;
    height_copy        <= height;
    flow               <= mode_copy;
    frame_width        <= width_copy;
    frame_height       <= height_copy;
    last_word          <= width_copy[10:3] - 8'd1;
    last_column        <= width_copy - 11'd1;
    second_last_column <= width_copy - 11'd2;
    last_row           <= height_copy - 11'd1;
    column_offset      <= mode_copy ? 4'd5 : 4'd11;
  end


  function automatic logic [7:0] clamp_word(input logic signed [10:0] word, input logic [7:0] last);
    if (word < 11'sd0) begin
      return 8'd0;
    end else if (word > $signed({3'b000, last})) begin
      return last;
    end else begin
      return word[7:0];
    end
  endfunction

  function automatic logic [3:0] clamp_line(input logic signed [12:0] row, input logic [10:0] last);
    if (row < 13'sd0) begin
      return 4'd0;
    end else if (row > $signed({2'b00, last})) begin
      return last[3:0];
    end else begin
      return row[3:0];
    end
  endfunction

  // pipeline step

  logic       step;
  logic [2:0] send_count;
  logic       out_valid;
  logic       out_first;

  // After an issue the pipeline steps five times, and otherwise only until
  // the output register holds the next pixel's first beat.
  assign step          = send_count != 3'd0 || !out_valid;
  assign tgt_read_step = step;

  logic step_clk;

  pme_clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // records

  // Record 0 is the pending pixel and record 1 the next. A pixel is drafted
  // while its record is still at the head of the field queue, and the record
  // is popped in the cycle after its plan loads, never before the pending
  // pixel issues. The pop and the shift on issue come from flops because the
  // field queue and the issue logic are far away. The late shift is in time
  // because px_valid is low in the cycle after an issue. The head's terms are
  // copied before its anchor is worked out, for the same reason.
  logic [95:0] record_n [2];
  logic [1:0]  records;
  logic        issue_late;
  logic        record_clk;
  logic [41:0] head_terms;
  logic        terms_fresh;
  logic        terms_clk;
  anchor_t     anchor_next;
  anchor_t     head_anchor;
  logic        head_fresh;
  logic        head_clk;
  logic        draft_load;
  logic        plan_load;

  assign px_hyp = ~record_n[0];

  always_ff @(posedge core_clk) begin
    if (clear) begin
      records     <= '0;
      issue_late  <= 1'b0;
      field_pop   <= 1'b0;
      terms_fresh <= 1'b0;
      head_fresh  <= 1'b0;
    end else begin
      records     <= records + 2'(field_pop) - 2'(issue_late);
      issue_late  <= issue;
      field_pop   <= plan_load;
      terms_fresh <= field_valid && !plan_load && !field_pop;
      head_fresh  <= terms_fresh && !plan_load && !field_pop;
    end
  end

  // t0, t2 and t3 >>> 6
  pme_clock_gate u_terms_gate (
    .clk         (core_clk),
    .enable      (field_valid && !terms_fresh),
    .test_enable (scan_en),
    .gated_clk   (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    head_terms <= {field_hyp[63:54], field_hyp[47:32], field_hyp[15:0]};
  end

  pme_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (terms_fresh && !head_fresh),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_anchor <= anchor_next;
  end

  pme_clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (field_pop || issue_late),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (issue_late) begin
      record_n[0] <= field_pop && records == 2'd1 ? ~field_hyp : record_n[1];
      if (field_pop && records == 2'd2) begin
        record_n[1] <= ~field_hyp;
      end
    end else if (field_pop) begin
      record_n[records[0]] <= ~field_hyp;
    end
  end

  // beat origins, (t0 << 8) + t2 (2b - 4) >>> 14, and the flow row offset
  // r = clamp(t3 >>> 6, -3, 2)
  always_comb begin
    logic signed [15:0] t0;
    logic signed [15:0] t2;
    logic signed [9:0]  rows;
    logic signed [24:0] base;
    logic signed [24:0] slope;
    logic signed [24:0] sum [5];

    t0    = head_terms[15:0];
    t2    = head_terms[31:16];
    rows  = head_terms[41:32];
    base  = {t0[15], t0, 8'd0};
    slope = 25'(t2);
    sum[0] = base - (slope <<< 2);
    sum[1] = base - (slope <<< 1);
    sum[2] = base;
    sum[3] = base + (slope <<< 1);
    sum[4] = base + (slope <<< 2);
    for (int b = 0; b < 5; b++) begin
      anchor_next.column[b] = sum[b][24:14] - 11'(column_offset);
    end
    if (!flow) begin
      anchor_next.row_shift = 3'sd0;
    end else if (rows < -10'sd3) begin
      anchor_next.row_shift = -3'sd3;
    end else if (rows > 10'sd2) begin
      anchor_next.row_shift = 3'sd2;
    end else begin
      anchor_next.row_shift = rows[2:0];
    end
    anchor_next.slope_down = t2 < 16'sd0;
  end

  // pending pixel position
  always_ff @(posedge core_clk) begin
    if (clear) begin
      px_x    <= '0;
      px_y    <= '0;
      px_last <= 1'b0;
    end else if (issue) begin
      if (px_x == last_column) begin
        px_x    <= '0;
        px_y    <= px_y + 11'd1;
        px_last <= 1'b0;
      end else begin
        px_x    <= px_x + 11'd1;
        px_last <= px_x == second_last_column && px_y == last_row;
      end
    end
  end

  // pixel plan

  // A pixel is planned in two steps, a draft from its anchor and then the
  // plan, because the shared edge row takes too long for one cycle.
  plan_t       plan;
  draft_t      draft;
  draft_t      draft_next;
  logic        draft_valid;
  logic [10:0] draft_x;
  logic [10:0] draft_y;
  logic [2:0]  near_top;
  logic [3:0]  near_bottom;
  logic        plan_free;
  plan_t       plan_next;
  logic [1:0]  plan_gap;
  logic        previous_valid;

  assign draft_load = !draft_valid && field_valid && head_fresh && draft_y < frame_height;
  assign plan_load  = plan_free && draft_valid && {1'b0, tgt_rows_ready} >= draft.need;

  // Rows to the top and bottom image row, saturated. They follow draft_y a
  // cycle late, which is safe because drafts are at least five cycles apart.
  always_ff @(posedge core_clk) begin
    logic [10:0] rows_left;

    rows_left   = last_row - draft_y;
    near_top    <= draft_y > 11'd7 ? 3'd7 : draft_y[2:0];
    near_bottom <= rows_left > 11'd15 ? 4'd15 : rows_left[3:0];
  end

  // Edge rows. Beats whose rows clamp to the same edge row share that line.
  // The first of them reads it as usual and keeps its words in the ring for
  // the others, which read nothing (reading). Near the bottom in stereo, where
  // that first beat moves earlier from row to row, the line is instead read
  // into the ring by channel 4 in a fixed part of the slot (slots).
  always_comb begin
    logic signed [4:0] top_offset;
    logic        [4:0] bottom_offset;
    logic signed [4:0] top_clamped;
    logic [3:0]        lo_beat;
    logic [2:0]        first_beat;
    logic [2:0]        last_beat;

    draft_next = '0;
    draft_next.x           = draft_x;
    draft_next.last_in_row = draft_x == last_column;
    draft_next.need        = {1'b0, draft_y} + 12'd8 < {1'b0, frame_height} ? {1'b0, draft_y} + 12'd8
                                                                           : {1'b0, frame_height};
    first_beat             = '0;
    last_beat              = '0;

    // Half-row j lies on row top_row + j. The offsets from the top and bottom
    // image rows are exact wherever they are tested.
    draft_next.top_row = $signed({2'b00, draft_y}) - 13'sd4 + 13'($signed(head_anchor.row_shift));
    top_offset    = $signed({2'b00, near_top}) - 5'sd4 + 5'($signed(head_anchor.row_shift));
    bottom_offset = 5'(near_bottom) + 5'd4 - 5'($signed(head_anchor.row_shift));
    top_clamped   = -top_offset;
    lo_beat       = '0;
    draft_next.bottom_offset = bottom_offset;

    if (!flow) begin
      // top: beats b with top_row + 2b <= 0
      if (top_offset <= -5'sd2) begin
        draft_next.reading   = 1'b1;
        draft_next.reader    = 3'd0;
        first_beat           = 3'd0;
        last_beat            = 3'(top_clamped[4:1]);
        draft_next.edge_line = 4'd0;
      end
      // bottom: beats b with top_row + 2b >= H - 1
      lo_beat = 4'((5'(bottom_offset[3:0]) + 5'd1) >> 1);
      if (bottom_offset <= 5'd8) begin
        draft_next.edge_line = last_row[3:0];
        first_beat           = lo_beat[2:0];
        last_beat            = 3'd4;
        if (lo_beat == 4'd2) begin
          draft_next.reading = 1'b1;
          draft_next.reader  = 3'd2;
        end else begin
          draft_next.slots = 1'b1;
        end
      end
      for (int b = 0; b < 5; b++) begin
        if (draft_next.reading && 3'(b) > first_beat && 3'(b) <= last_beat
            || draft_next.slots && 3'(b) >= first_beat) begin
          draft_next.follow[2*b]     = 1'b1;
          draft_next.follow[2*b + 1] = 1'b1;
        end
      end
    end else begin
      // top: half-rows j <= -top_row
      if (top_offset <= -5'sd2) begin
        draft_next.reading   = 1'b1;
        draft_next.reader    = 3'd0;
        first_beat           = 3'd0;
        last_beat            = 3'(top_clamped[3:1]);
        draft_next.edge_line = 4'd0;
        for (int j = 2; j < 10; j++) begin
          draft_next.follow[j] = $signed(5'(j)) <= top_clamped;
        end
      end
      // bottom: half-rows j >= H - 1 - top_row
      if (bottom_offset <= 5'd7) begin
        draft_next.reading   = 1'b1;
        draft_next.reader    = 3'(bottom_offset[3:1]);
        draft_next.edge_half = bottom_offset[0];
        draft_next.edge_line = last_row[3:0];
        first_beat           = 3'(bottom_offset[3:1]);
        last_beat            = 3'd4;
        for (int j = 2; j < 10; j++) begin
          draft_next.follow[j] = 4'(j) >= {bottom_offset[3:1], 1'b0} + 4'd2;
        end
      end
    end

    // columns of the first and last beat on the shared row
    draft_next.start_first = $signed({2'b00, draft_x}) + 13'($signed(head_anchor.column[first_beat]));
    draft_next.start_last  = $signed({2'b00, draft_x}) + 13'($signed(head_anchor.column[last_beat]));
  end

  always_comb begin
    logic signed [12:0] start_low;
    logic signed [12:0] start_high;
    logic signed [10:0] first_word;
    logic signed [10:0] union_start;
    logic [3:0]         union_end;
    logic [3:0]         end_span;
    logic [3:0]         lead;
    logic [3:0]         base_lead;
    logic signed [4:0]  end_over;
    logic signed [4:0]  row_delta;
    logic signed [4:0]  bottom_term;
    logic [2:0]         bottom_beat;

    plan_next = '0;
    plan_next.x             = draft.x;
    plan_next.last_in_row   = draft.last_in_row;
    plan_next.top_row       = draft.top_row;
    plan_next.bottom_offset = draft.bottom_offset;
    plan_next.row_shift     = head_anchor.row_shift;
    plan_next.column        = head_anchor.column;
    plan_next.reading       = draft.reading;
    plan_next.slots         = draft.slots;
    plan_next.reader        = draft.reader;
    plan_next.follow        = draft.follow;
    plan_next.edge_half     = draft.edge_half;
    plan_next.edge_line     = draft.edge_line;

    // Words of the shared edge row. They span at most five words, so four
    // bits are enough for their differences.
    start_low   = head_anchor.slope_down ? $signed(draft.start_last) : $signed(draft.start_first);
    start_high  = head_anchor.slope_down ? $signed(draft.start_first) : $signed(draft.start_last);
    first_word  = 11'($signed(draft.start_first) >>> 3);
    union_start = 11'(start_low >>> 3);
    union_end   = 4'((start_high + (flow ? 13'sd11 : 13'sd23)) >>> 3);
    end_span    = union_end - union_start[3:0];
    lead        = first_word[3:0] - union_start[3:0];
    plan_next.union_start = union_start;
    plan_next.union_words = 3'(end_span) + 3'd1;

    // The flow reader starts a word early if it needs two words and the
    // others reach further left, so one extra word always covers the rest.
    plan_next.early_base = flow && lead != 4'd0 && draft.start_first[2:0] <= 3'd4;
    plan_next.slot_shift = !(!head_anchor.slope_down && end_span == 4'd4);
    if (draft.slots) begin
      plan_next.ring_base = union_start + 11'sd1 - 11'(plan_next.slot_shift);
      base_lead           = 4'd1 - 4'(plan_next.slot_shift);
    end else begin
      plan_next.ring_base = first_word - 11'(plan_next.early_base);
      base_lead           = lead - 4'(plan_next.early_base);
    end
    end_over             = $signed({1'b0, end_span}) - $signed({1'b0, base_lead});
    plan_next.extra_high = end_over > (flow ? 5'sd2 : 5'sd3);
    plan_next.extra      = draft.reading && (plan_next.extra_high || base_lead != 4'd0);

    // Flow steps of one pixel can meet those of the previous one on a line
    // when the rows move down by five or more, or where the bottom row's
    // reader moves two beats earlier. A gap of one or two steps keeps them
    // apart. Stereo reads never meet. The plan still holds the previous pixel.
    row_delta   = 5'(draft.top_row[4:0] - plan.top_row[4:0]);
    bottom_beat = draft.bottom_offset[3:1];
    bottom_term = 5'(plan.bottom_offset[3:1]) - 5'(bottom_beat) - 5'sd2 + 5'(plan.extra && plan.reader != 3'd0);
    plan_gap    = '0;
    if (flow && previous_valid) begin
      if (row_delta >= 5'sd5) begin
        plan_gap = 2'd1;
      end
      if (draft.bottom_offset <= 5'd9 && plan.bottom_offset <= 5'd9 && bottom_term > 5'sd0
          && 2'(bottom_term) > plan_gap) begin
        plan_gap = 2'(bottom_term);
      end
    end
  end

  logic draft_clk;
  logic plan_clk;

  pme_clock_gate u_draft_gate (
    .clk         (core_clk),
    .enable      (draft_load),
    .test_enable (scan_en),
    .gated_clk   (draft_clk)
  );

  pme_clock_gate u_plan_gate (
    .clk         (core_clk),
    .enable      (plan_load),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge draft_clk) begin
    draft <= draft_next;
  end

  always_ff @(posedge plan_clk) begin
    plan <= plan_next;
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      draft_valid <= 1'b0;
      draft_x     <= '0;
      draft_y     <= '0;
    end else begin
      if (draft_load) begin
        draft_valid <= 1'b1;
        if (draft_x == last_column) begin
          draft_x <= '0;
          draft_y <= draft_y + 11'd1;
        end else begin
          draft_x <= draft_x + 11'd1;
        end
      end else if (plan_load) begin
        draft_valid <= 1'b0;
      end
    end
  end

  // beat generator

  logic        gen_active;
  logic [2:0]  gen_beat;
  logic [1:0]  gen_wait;
  logic [1:0]  gen_idle;
  logic        gen_emit;

  assign gen_emit  = gen_active && gen_wait == 2'd0;
  assign plan_free = !gen_active || (step && gen_emit && gen_beat == 3'd4);

  always_ff @(posedge core_clk) begin
    if (clear) begin
      gen_active     <= 1'b0;
      gen_beat       <= '0;
      gen_wait       <= '0;
      gen_idle       <= 2'd3;
      previous_valid <= 1'b0;
    end else begin
      if (step) begin
        if (gen_emit) begin
          gen_beat <= gen_beat + 3'd1;
          gen_idle <= '0;
          if (gen_beat == 3'd4) begin
            gen_active <= 1'b0;
          end
        end else begin
          if (gen_wait != 2'd0) begin
            gen_wait <= gen_wait - 2'd1;
          end
          if (gen_idle != 2'd3) begin
            gen_idle <= gen_idle + 2'd1;
          end
        end
      end
      if (plan_load) begin
        gen_active     <= 1'b1;
        gen_beat       <= '0;
        gen_wait       <= plan_gap > gen_idle ? plan_gap - gen_idle : 2'd0;
        previous_valid <= 1'b1;
      end
    end
  end

  // the beat that enters next
  fetch_t   gen_fetch;
  address_t gen_address;
  shape_t   gen_shape;

  always_comb begin
    logic signed [12:0] start;
    logic signed [10:0] word;
    logic [3:0]         ring_offset;
    logic signed [10:0] edge_word;
    logic signed [12:0] row0;
    logic [2:0]         slot_word;
    logic               reader;
    logic               follow0;
    logic               follow1;
    logic               far;

    start       = $signed({2'b00, plan.x}) + 13'($signed(plan.column[gen_beat]));
    word        = 11'(start >>> 3);
    ring_offset = word[3:0] - plan.ring_base[3:0];
    row0        = $signed(plan.top_row) + $signed(13'(2 * gen_beat));
    reader      = plan.reading && gen_beat == plan.reader;
    follow0     = plan.follow[2*gen_beat];
    follow1     = plan.follow[2*gen_beat + 1];
    far         = ring_offset == 4'd2;
    slot_word   = !plan.slot_shift ? gen_beat : gen_beat == 3'd0 ? 3'd4 : gen_beat - 3'd1;

    gen_fetch.read0      = !follow0;
    gen_fetch.line0      = clamp_line(row0, last_row);
    gen_fetch.read1      = flow && !follow1;
    gen_fetch.line1      = clamp_line(row0 + 13'sd1, last_row);
    gen_fetch.beat       = gen_beat;
    gen_fetch.slot       = plan.slots && slot_word < plan.union_words;
    gen_fetch.extra      = flow && plan.extra && gen_beat == plan.reader + 3'd1;
    gen_fetch.extra_high = plan.extra_high;
    gen_fetch.early      = !flow && plan.extra && reader;
    gen_fetch.edge_line  = plan.edge_line;

    gen_address.base         = reader ? plan.ring_base : word;
    edge_word                = plan.slots ? $signed(plan.union_start) + $signed(11'(slot_word))
                             : plan.extra_high ? $signed(plan.ring_base) + (flow ? 11'sd3 : 11'sd4)
                             : $signed(plan.ring_base) - 11'sd1;
    gen_address.edge_address = clamp_word(edge_word, last_word);

    gen_shape.first      = gen_beat == 3'd0;
    gen_shape.row_end    = gen_beat == 3'd4 && plan.last_in_row;
    gen_shape.column     = plan.column[gen_beat];
    gen_shape.row        = 4'(5'(2 * gen_beat) - 5'd4 + 5'($signed(plan.row_shift)));
    gen_shape.start      = start;
    gen_shape.ring0      = follow0;
    gen_shape.ring1      = flow ? follow1 : follow0;
    gen_shape.ring_start = far ? 2'd2 : 2'(ring_offset + 4'd1);
    gen_shape.plus0      = reader ? plan.early_base : follow0 && far;
    gen_shape.plus1      = reader ? plan.early_base : follow1 && far;
    gen_shape.keep       = reader;
    gen_shape.keep_extra = !flow && reader && plan.extra;
    gen_shape.keep_half  = plan.edge_half;
  end

  // beat stages

  // Stage k holds the beat that entered k steps ago. Beats read from stage 0
  // to 3, capture four steps after each read and are formed in stage 7 (6 in
  // flow), and the output register takes them at that step.
  // The library's flops have only an inverted output, so a register that just
  // passes data on would cost an inverter a bit. Such registers here hold their
  // data inverted at every other stage, and the names ending in _n hold it
  // inverted throughout.
  logic [7:0] stage_valid;
  fetch_t     fetch_held [7];
  address_t   address_held [4];
  shape_t     shape_held [8];
  fetch_t     fetch_stage [7];
  address_t   address_stage [4];
  shape_t     shape_stage [8];

  for (genvar k = 0; k < 8; k++) begin : g_stage
    if (k < 7) begin : g_fetch
      assign fetch_stage[k] = k % 2 == 1 ? fetch_t'(~fetch_held[k]) : fetch_held[k];
    end
    if (k < 4) begin : g_address
      assign address_stage[k] = k % 2 == 1 ? address_t'(~address_held[k]) : address_held[k];
    end
    assign shape_stage[k] = k % 2 == 1 ? shape_t'(~shape_held[k]) : shape_held[k];
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      stage_valid <= '0;
    end else if (step) begin
      stage_valid <= {stage_valid[6:0], gen_emit};
    end
  end

  always_ff @(posedge step_clk) begin
    fetch_held[0]   <= gen_fetch;
    address_held[0] <= gen_address;
    shape_held[0]   <= gen_shape;
    for (int k = 1; k < 8; k++) begin
      shape_held[k] <= shape_t'(~shape_held[k - 1]);
    end
    for (int k = 1; k < 7; k++) begin
      fetch_held[k] <= fetch_t'(~fetch_held[k - 1]);
    end
    for (int k = 1; k < 4; k++) begin
      address_held[k] <= address_t'(~address_held[k - 1]);
    end
  end

  // reads

  // Channel use. Stereo: channel p reads word p of the beat in stage p, and
  // channel 4 the edge line (ring slots and the extra word). Flow: the first
  // row's words 0 to 2 on channels 0, 2 and 3, the second row's on 1, 4 and 5,
  // from stages 0 to 2, and the extra word on channel 3 from stage 2.
  localparam int CHANNELS = 6;

  logic [7:0]          word_address [4];
  logic [CHANNELS-1:0] request;
  logic [3:0]          request_line [CHANNELS];
  logic [7:0]          request_address [CHANNELS];
  logic [15:0]         line_enable;
  logic [7:0]          line_address [16];
  logic [15:0]         read_enable;
  logic [127:0]        read_address_n;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      word_address[p] = clamp_word($signed(address_stage[p].base) + $signed(11'(p)), last_word);
    end

    request         = '0;
    request_line    = '{default: '0};
    request_address = '{default: '0};
    if (!flow) begin
      for (int p = 0; p < 4; p++) begin
        request[p]         = stage_valid[p] && fetch_stage[p].read0;
        request_line[p]    = fetch_stage[p].line0;
        request_address[p] = word_address[p];
      end
      if (gen_emit && gen_fetch.early) begin
        request[4]         = 1'b1;
        request_line[4]    = plan.edge_line;
        request_address[4] = gen_address.edge_address;
      end else begin
        request[4]         = stage_valid[1] && fetch_stage[1].slot;
        request_line[4]    = fetch_stage[1].edge_line;
        request_address[4] = address_stage[1].edge_address;
      end
    end else begin
      request[0]         = stage_valid[0] && fetch_stage[0].read0;
      request_line[0]    = fetch_stage[0].line0;
      request_address[0] = word_address[0];
      request[1]         = stage_valid[0] && fetch_stage[0].read1;
      request_line[1]    = fetch_stage[0].line1;
      request_address[1] = word_address[0];
      request[2]         = stage_valid[1] && fetch_stage[1].read0;
      request_line[2]    = fetch_stage[1].line0;
      request_address[2] = word_address[1];
      request[4]         = stage_valid[1] && fetch_stage[1].read1;
      request_line[4]    = fetch_stage[1].line1;
      request_address[4] = word_address[1];
      request[5]         = stage_valid[2] && fetch_stage[2].read1;
      request_line[5]    = fetch_stage[2].line1;
      request_address[5] = word_address[2];
      if (fetch_stage[2].extra) begin
        request[3]         = stage_valid[2];
        request_line[3]    = fetch_stage[2].edge_line;
        request_address[3] = address_stage[2].edge_address;
      end else begin
        request[3]         = stage_valid[2] && fetch_stage[2].read0;
        request_line[3]    = fetch_stage[2].line0;
        request_address[3] = word_address[2];
      end
    end

    // Reads of one line in one step are of the same word, so the address is
    // the OR of theirs.
    for (int line = 0; line < 16; line++) begin
      line_enable[line]  = 1'b0;
      line_address[line] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (request[c] && request_line[c] == 4'(line)) begin
          line_enable[line]  = 1'b1;
          line_address[line] = line_address[line] | request_address[c];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      read_enable <= '0;
    end else if (step) begin
      read_enable <= line_enable;
    end
  end

  // Each channel's line follows its read to the capture. The line buffer's
  // data registers step with the pipeline, so a read made in one step is in
  // them two steps later whatever the stalls between.
  logic [3:0] read_line [3][CHANNELS];

  always_ff @(posedge step_clk) begin
    for (int line = 0; line < 16; line++) begin
      read_address_n[8*line +: 8] <= ~line_address[line];
    end
    read_line[0] <= request_line;
    read_line[1] <= read_line[0];
    read_line[2] <= read_line[1];
  end

  assign tgt_read_enable  = step ? read_enable : '0;
  assign tgt_read_address = ~read_address_n;

  // captures

  logic        capture_keep;
  logic [63:0] capture_word [CHANNELS];
  logic [63:0] capture_held [CHANNELS];
  logic [63:0] selected_n [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      selected_n[c] = '1;
      for (int line = 0; line < 16; line++) begin
        if (read_line[2][c] == 4'(line)) begin
          selected_n[c] = selected_n[c] & tgt_read_data_n[64*line +: 64];
        end
      end
    end
    if (!flow) begin
      capture_keep = stage_valid[4] && fetch_stage[4].slot || stage_valid[2] && fetch_stage[2].early;
    end else begin
      capture_keep = 1'b1;
    end
  end

  // In stereo channel 4 keeps its word until it is used, because the extra
  // word of a shared edge row is read four steps before its beat is formed.
  logic held_clk;

  pme_clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (step && capture_keep),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // Channels 0, 2 and 4 hold their word as it is, 1, 3 and 5 inverted, which
  // suits the delay chains and the forming below.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_capture
    logic [63:0] word;
    logic [63:0] loaded;

    assign loaded = c % 2 == 0 ? ~selected_n[c] : selected_n[c];

    if (c == 4) begin : g_held
      always_ff @(posedge held_clk) begin
        word <= loaded;
      end
    end else begin : g_step
      always_ff @(posedge step_clk) begin
        word <= loaded;
      end
    end

    assign capture_held[c] = word;
    assign capture_word[c] = c % 2 == 0 ? word : ~word;
  end

  // Words wait here until the last word of their beat is in. Stereo forms
  // from channel 0 delayed three steps, 1 two, 2 one and 3; flow from 0 and 1
  // delayed two, 2 and 4 one, and 3 and 5. Each copy inverts, so delay0[1]
  // and delay1[0] hold the word as it is and the others hold it inverted.
  logic [63:0] delay0 [3];
  logic [63:0] delay1 [2];
  logic [63:0] delay2_n;
  logic [63:0] delay4_n;

  always_ff @(posedge step_clk) begin
    delay0[0] <= ~capture_held[0];
    delay0[1] <= ~delay0[0];
    delay0[2] <= ~delay0[1];
    delay1[0] <= ~capture_held[1];
    delay1[1] <= ~delay1[0];
    delay2_n  <= ~capture_held[2];
    delay4_n  <= ~capture_held[4];
  end

  // beat forming

  // The forming step takes its shape fields from registers of its own.
  /* verilator lint_off UNUSEDSIGNAL */
  shape_t       shape;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         shape_valid;
  logic [63:0]  ring [5];
  logic [191:0] run [2];
  logic [3:0]   shift [2];
  logic [95:0]  piece [2];
  logic [7:0]   left_value [2];
  logic [7:0]   right_value [2];
  logic [4:0]   left_count;
  logic [4:0]   right_begin;
  logic [191:0] formed;

  assign shape       = flow ? shape_stage[6] : shape_stage[7];
  assign shape_valid = flow ? stage_valid[6] : stage_valid[7];

  // The shape's part of the forming (run words, shifts and edge columns) is
  // worked out a step ahead from the beat in the stage before, so that only
  // the word selection and the shift are left in the forming step.
  // Only the fields of the forming are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  shape_t      next_shape;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  next_index [2][3];
  logic [3:0]  next_shift [2];
  logic [23:0] next_left;
  logic [23:0] next_right;
  logic        ring_used [2];
  logic [2:0]  ring_index [2][3];
  logic [3:0]  shift_held [2];
  logic [23:0] left_held;
  logic [23:0] right_held;

  assign next_shape = flow ? shape_stage[5] : shape_stage[6];

  // Ring entry 0 holds the word before entry 1 or the word after entry 4, so
  // a beat's words are entries ring_start on, modulo 5.
  always_comb begin
    logic signed [12:0] start;
    logic signed [13:0] right_distance;
    logic [2:0]         index;

    for (int h = 0; h < 2; h++) begin
      index = {1'b0, next_shape.ring_start} + 3'(h == 1 && !flow);
      for (int k = 0; k < 3; k++) begin
        next_index[h][k] = index;
        index = index == 3'd4 ? 3'd0 : index + 3'd1;
      end
    end
    if (!flow) begin
      next_shift[0] = {1'b0, next_shape.start[2:0]};
      next_shift[1] = {1'b0, next_shape.start[2:0]} + 4'd4;
    end else begin
      next_shift[0] = {next_shape.plus0, next_shape.start[2:0]};
      next_shift[1] = {next_shape.plus1, next_shape.start[2:0]};
    end

    // columns before 0 and from W on take the edge pixels
    start = $signed(next_shape.start);
    if (start >= 13'sd0) begin
      left_count = '0;
    end else if (start <= -13'sd24) begin
      left_count = 5'd24;
    end else begin
      left_count = 5'(-start);
    end
    right_distance = $signed({3'b000, frame_width}) - 14'(start);
    if (right_distance <= 14'sd0) begin
      right_begin = '0;
    end else if (right_distance >= 14'sd24) begin
      right_begin = 5'd24;
    end else begin
      right_begin = right_distance[4:0];
    end
    for (int i = 0; i < 24; i++) begin
      logic [4:0] column;
      column        = flow ? 5'(i % 12) : 5'(i);
      next_left[i]  = column < left_count;
      next_right[i] = !next_left[i] && column >= right_begin;
    end
  end

  always_ff @(posedge step_clk) begin
    ring_used[0] <= next_shape.ring0;
    ring_used[1] <= next_shape.ring1;
    ring_index   <= next_index;
    shift_held   <= next_shift;
    left_held    <= next_left;
    right_held   <= next_right;
  end

  // Each half of a beat is 12 pixels taken from a run of three words: stereo
  // words 0 to 2 and 1 to 3, or the three words of each flow row.
  always_comb begin
    logic [191:0] chain [2];

    if (!flow) begin
      chain[0] = {~delay2_n, ~delay1[1], ~delay0[2]};
      chain[1] = {capture_word[3], ~delay2_n, ~delay1[1]};
    end else begin
      chain[0] = {capture_word[3], ~delay2_n, delay0[1]};
      chain[1] = {capture_word[5], ~delay4_n, ~delay1[1]};
    end

    for (int h = 0; h < 2; h++) begin
      shift[h] = shift_held[h];
      for (int k = 0; k < 3; k++) begin
        run[h][64*k +: 64] = ring_used[h] ? ring[ring_index[h][k]] : chain[h][64*k +: 64];
      end
      piece[h]       = 96'(run[h] >> (8 * shift[h]));
      left_value[h]  = run[h][7:0];
      right_value[h] = shift[h] >= 4'd5 ? run[h][8*23 +: 8] : run[h][8*15 +: 8];
    end
    if (!flow) begin
      left_value[1]  = left_value[0];
      right_value[0] = right_value[1];
    end

    for (int i = 0; i < 24; i++) begin
      logic h;
      logic left;
      logic right;
      h     = i >= 12;
      left  = left_held[i];
      right = right_held[i];
      formed[8*i +: 8] = {8{left}} & left_value[h] | {8{right}} & right_value[h]
                         | {8{!left && !right}} & piece[h][8*(i % 12) +: 8];
    end
  end

  // edge ring

  // Loads: the reading beat's own words when it is formed, in stereo with the
  // held extra word; a stereo ring slot four steps after its read on channel
  // 4; the flow extra word four steps after its read on channel 3.
  logic [4:0]  ring_load;
  logic [63:0] ring_next [5];
  logic        slot_load;
  logic        extra_load;

  assign slot_load  = !flow && stage_valid[5] && fetch_stage[5].slot;
  assign extra_load = flow && stage_valid[6] && fetch_stage[6].extra;

  always_comb begin
    ring_load = '0;
    ring_next = '{default: capture_word[4]};
    if (shape_valid && shape.keep) begin
      if (!flow) begin
        ring_load    = {4'hF, shape.keep_extra};
        ring_next[1] = run[0][63:0];
        ring_next[2] = run[0][127:64];
        ring_next[3] = run[0][191:128];
        ring_next[4] = run[1][191:128];
      end else begin
        ring_load    = 5'b01110;
        ring_next[1] = run[shape.keep_half][63:0];
        ring_next[2] = run[shape.keep_half][127:64];
        ring_next[3] = run[shape.keep_half][191:128];
      end
    end
    if (slot_load) begin
      ring_load[fetch_stage[5].beat] = 1'b1;
    end
    if (extra_load) begin
      if (fetch_stage[6].extra_high) begin
        ring_load[4] = 1'b1;
        ring_next[4] = capture_word[3];
      end else begin
        ring_load[0] = 1'b1;
        ring_next[0] = capture_word[3];
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_ring
    logic        ring_clk;
    logic [63:0] word_n;

    pme_clock_gate u_ring_gate (
      .clk         (core_clk),
      .enable      (step && ring_load[i]),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      word_n <= ~ring_next[i];
    end

    assign ring[i] = ~word_n;
  end

  // output

  logic [2:0] send_left;
  logic       form_first;
  logic       next_first;

  assign send_left  = send_count - 3'(send_count != 3'd0);
  assign form_first = shape_valid && shape.first;
  assign next_first = flow ? stage_valid[5] && shape_stage[5].first : stage_valid[6] && shape_stage[6].first;

  logic [191:0] win_data_n;
  logic [10:0]  win_col_n;
  logic [3:0]   win_row_n;

  always_ff @(posedge step_clk) begin
    win_data_n <= ~formed;
    win_col_n  <= ~shape.column;
    win_row_n  <= ~shape.row;
  end

  assign win_data = ~win_data_n;
  assign win_col  = ~win_col_n;
  assign win_row  = ~win_row_n;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      send_count    <= '0;
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
      win_valid     <= 1'b0;
      win_beat      <= '0;
      px_valid      <= 1'b0;
      tgt_rows_done <= '0;
    end else begin
      if (issue) begin
        send_count <= 3'd5;
      end else if (send_count != 3'd0) begin
        send_count <= send_count - 3'd1;
      end
      if (step) begin
        out_valid <= shape_valid;
        out_first <= form_first;
        if (shape_valid && shape.row_end) begin
          tgt_rows_done <= tgt_rows_done + 11'd1;
        end
      end
      win_valid <= issue || (win_valid && win_beat != 3'd4);
      if (issue) begin
        win_beat <= '0;
      end else if (win_valid) begin
        win_beat <= win_beat + 3'd1;
      end
      // The next pixel may issue when its first beat is in the output
      // register and no more steps are due, or is formed in the one step left.
      // ref_ready lags a cycle, which is harmless because it falls only with
      // an issue, and then no first beat is ready either.
      if (issue) begin
        px_valid <= 1'b0;
      end else if (step) begin
        px_valid <= ref_ready && (send_left == 3'd0 && form_first || send_left == 3'd1 && next_first);
      end else begin
        px_valid <= ref_ready && out_first;
      end
    end
  end

endmodule
