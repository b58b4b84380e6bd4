// compare: win_data with win_valid
// differs: g_ring[0].word_n g_ring[1].word_n g_ring[2].word_n g_ring[3].word_n g_ring[4].word_n win_data_n
// lemma engine: smtbmc yices
// register job: 1
// The mutant loads channel 4's word into ring slot 4 wherever a flow extra
// word loads slot 0, so its slot 4 may differ until the next load of slot 4.
// stale is set from that load to the next one.
logic stale = 1'b0;

always @(posedge core_clk) begin
  if (u_original.step) begin
    if (u_original.extra_load && !u_original.fetch_stage[6].extra_high) begin
      stale <= 1'b1;
    end else if (u_original.ring_load[4]) begin
      stale <= 1'b0;
    end
  end
end

// Whether the forming step takes any byte of slot 4: the bytes of each run
// that the beat's pixels use, and all the words that a reading beat keeps
function automatic logic slot4_taken(
  input logic             flow,
  input logic [1:0]       used,
  input logic [1:0][8:0]  index,
  input logic [1:0][3:0]  shift,
  input logic [23:0]      left,
  input logic [23:0]      right,
  input logic             keep,
  input logic             keep_half
);
  logic [1:0][23:0] bytes;
  logic             half;
  logic [4:0]       position;

  bytes = '0;
  for (int i = 0; i < 24; i++) begin
    half = i >= 12;
    if (left[i]) begin
      bytes[flow ? half : 1'b0][0] = 1'b1;
    end
    if (right[i]) begin
      if (flow) begin
        bytes[half][shift[half] >= 4'd5 ? 23 : 15] = 1'b1;
      end else begin
        bytes[1][shift[1] >= 4'd5 ? 23 : 15] = 1'b1;
      end
    end
    if (!left[i] && !right[i]) begin
      position = 5'(shift[half]) + 5'(i % 12);
      if (position < 5'd24) begin
        bytes[half][position] = 1'b1;
      end
    end
  end
  if (keep) begin
    if (flow) begin
      bytes[keep_half] = '1;
    end else begin
      bytes[0]        = '1;
      bytes[1][23:16] = '1;
    end
  end

  slot4_taken = 1'b0;
  for (int h = 0; h < 2; h++) begin
    for (int k = 0; k < 3; k++) begin
      if (used[h] && index[h][3*k +: 3] == 3'd4 && |bytes[h][8*k +: 8]) begin
        slot4_taken = 1'b1;
      end
    end
  end
endfunction

logic [1:0]      held_used;
logic [1:0][8:0] held_index;
logic [1:0][3:0] held_shift;
logic            slot4_used;

always_comb begin
  for (int h = 0; h < 2; h++) begin
    held_used[h]  = u_original.ring_used[h];
    held_shift[h] = u_original.shift_held[h];
    for (int k = 0; k < 3; k++) begin
      held_index[h][3*k +: 3] = u_original.ring_index[h][k];
    end
  end
  slot4_used = slot4_taken(u_original.flow, held_used, held_index, held_shift, u_original.left_held,
                           u_original.right_held, u_original.shape.keep, u_original.shape.keep_half);
end

// The claims are proved by numbered jobs. Each job asserts its own claims and
// assumes those of the jobs before it, and the miter job assumes them all.
// Job 1 proves the register claims of the script.
`ifdef LEMMA_2
  `define CLAIM_2(property) assert (property)
`elsif PROVED_2
  `define CLAIM_2(property) assume (property)
`else
  `define CLAIM_2(property)
`endif
`ifdef LEMMA_3
  `define CLAIM_3(property) assert (property)
`elsif PROVED_3
  `define CLAIM_3(property) assume (property)
`else
  `define CLAIM_3(property)
`endif
`ifdef LEMMA_4
  `define CLAIM_4(property) assert (property)
`elsif PROVED_4
  `define CLAIM_4(property) assume (property)
`else
  `define CLAIM_4(property)
`endif
`ifdef LEMMA_5
  `define CLAIM_5(property) assert (property)
`elsif PROVED_5
  `define CLAIM_5(property) assume (property)
`else
  `define CLAIM_5(property)
`endif
`ifdef LEMMA_6
  `define CLAIM_6(property) assert (property)
`elsif PROVED_6
  `define CLAIM_6(property) assume (property)
`else
  `define CLAIM_6(property)
`endif
`ifdef LEMMA_7
  `define CLAIM_7(property) assert (property)
`elsif PROVED_7
  `define CLAIM_7(property) assume (property)
`else
  `define CLAIM_7(property)
`endif
`ifdef LEMMA_8
  `define CLAIM_8(property) assert (property)
`elsif PROVED_8
  `define CLAIM_8(property) assume (property)
`else
  `define CLAIM_8(property)
`endif
`ifdef LEMMA_9
  `define CLAIM_9(property) assert (property)
`elsif PROVED_9
  `define CLAIM_9(property) assume (property)
`else
  `define CLAIM_9(property)
`endif
`ifdef LEMMA_10
  `define CLAIM_10(property) assert (property)
`elsif PROVED_10
  `define CLAIM_10(property) assume (property)
`else
  `define CLAIM_10(property)
`endif
`ifdef LEMMA_11
  `define CLAIM_11(property) assert (property)
`elsif PROVED_11
  `define CLAIM_11(property) assume (property)
`else
  `define CLAIM_11(property)
`endif
`ifdef LEMMA_12
  `define CLAIM_12(property) assert (property)
`elsif PROVED_12
  `define CLAIM_12(property) assume (property)
`else
  `define CLAIM_12(property)
`endif
`ifdef LEMMA_13
  `define CLAIM_13(property) assert (property)
`elsif PROVED_13
  `define CLAIM_13(property) assume (property)
`else
  `define CLAIM_13(property)
`endif
`ifdef LEMMA_14
  `define CLAIM_14(property) assert (property)
`elsif PROVED_14
  `define CLAIM_14(property) assume (property)
`else
  `define CLAIM_14(property)
`endif

// copies of the loader's own types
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
} lemma_fetch_t;

typedef struct packed {
  logic        first;
  logic        row_end;
  logic [10:0] column;
  logic [3:0]  row;
  logic [12:0] start;
  logic        ring0;
  logic        ring1;
  logic [1:0]  ring_start;
  logic        plus0;
  logic        plus1;
  logic        keep;
  logic        keep_extra;
  logic        keep_half;
} lemma_shape_t;

typedef struct packed {
  logic [10:0]      x;
  logic             last_in_row;
  logic [12:0]      top_row;
  logic [4:0]       bottom_offset;
  logic [2:0]       row_shift;
  logic [4:0][10:0] column;
  logic             reading;
  logic             slots;
  logic [2:0]       reader;
  logic [9:0]       follow;
  logic             edge_half;
  logic [3:0]       edge_line;
  logic [10:0]      ring_base;
  logic             early_base;
  logic             extra;
  logic             extra_high;
  logic [10:0]      union_start;
  logic [2:0]       union_words;
  logic             slot_shift;
} lemma_plan_t;

// The forming step's use of slot 4, worked out from a beat's shape as the
// stage before the forming step works it out
function automatic logic shape_takes_slot4(input logic flow, input logic [10:0] frame_width,
                                           input lemma_shape_t shape);
  logic [1:0][8:0]    index;
  logic [1:0][3:0]    shift;
  logic [23:0]        left;
  logic [23:0]        right;
  logic [2:0]         position;
  logic signed [12:0] start;
  logic signed [13:0] right_distance;
  logic [4:0]         left_count;
  logic [4:0]         right_begin;
  logic [4:0]         column;

  for (int h = 0; h < 2; h++) begin
    position = {1'b0, shape.ring_start} + 3'(h == 1 && !flow);
    for (int k = 0; k < 3; k++) begin
      index[h][3*k +: 3] = position;
      position = position == 3'd4 ? 3'd0 : position + 3'd1;
    end
  end
  if (!flow) begin
    shift[0] = {1'b0, shape.start[2:0]};
    shift[1] = {1'b0, shape.start[2:0]} + 4'd4;
  end else begin
    shift[0] = {shape.plus0, shape.start[2:0]};
    shift[1] = {shape.plus1, shape.start[2:0]};
  end
  start = $signed(shape.start);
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
    column   = flow ? 5'(i % 12) : 5'(i);
    left[i]  = column < left_count;
    right[i] = !left[i] && column >= right_begin;
  end
  return slot4_taken(flow, {shape.ring1, shape.ring0}, index, shift, left, right, shape.keep, shape.keep_half);
endfunction

// the shape that the beat generator gives beat b of a plan
function automatic lemma_shape_t plan_shape(input logic flow, input lemma_plan_t plan, input logic [2:0] beat);
  logic signed [12:0] start;
  logic signed [10:0] word;
  logic [3:0]         ring_offset;
  logic               reader;
  logic               follow0;
  logic               follow1;
  logic               far;

  start       = $signed({2'b00, plan.x}) + 13'($signed(plan.column[beat]));
  word        = 11'(start >>> 3);
  ring_offset = word[3:0] - plan.ring_base[3:0];
  reader      = plan.reading && beat == plan.reader;
  follow0     = plan.follow[2*beat];
  follow1     = plan.follow[2*beat + 1];
  far         = ring_offset == 4'd2;

  plan_shape            = '0;
  plan_shape.first      = beat == 3'd0;
  plan_shape.start      = start;
  plan_shape.ring0      = follow0;
  plan_shape.ring1      = flow ? follow1 : follow0;
  plan_shape.ring_start = far ? 2'd2 : 2'(ring_offset + 4'd1);
  plan_shape.plus0      = reader ? plan.early_base : follow0 && far;
  plan_shape.plus1      = reader ? plan.early_base : follow1 && far;
  plan_shape.keep       = reader;
  plan_shape.keep_half  = plan.edge_half;
endfunction

// Which beats of a plan load ring slots: the flow extra word, the stereo
// reading beat and the stereo slot reads
function automatic logic plan_extra(input logic flow, input lemma_plan_t plan, input logic [2:0] beat);
  return flow && plan.extra && beat == plan.reader + 3'd1;
endfunction

function automatic logic plan_slot(input lemma_plan_t plan, input logic [2:0] beat);
  logic [2:0] slot_word;
  slot_word = !plan.slot_shift ? beat : beat == 3'd0 ? 3'd4 : beat - 3'd1;
  return plan.slots && slot_word < plan.union_words;
endfunction

// A beat that takes slot 4 finds it loaded by its own pixel: in flow by the
// high extra word, which loads as the beat after the reading one is formed,
// and in stereo by the reading beat or by beat 4's slot read, which loads
// two steps before beat 3 is formed.
function automatic logic beat_ready(input logic flow, input logic [10:0] frame_width, input lemma_plan_t plan,
                                    input logic [2:0] beat);
  if (!shape_takes_slot4(flow, frame_width, plan_shape(flow, plan, beat))) begin
    return 1'b1;
  end else if (flow) begin
    return plan.extra && plan.extra_high && plan.reading && beat >= plan.reader + 3'd2 && plan.reader <= 3'd2;
  end else begin
    return plan.reading && beat > plan.reader || beat >= 3'd3 && plan_slot(plan, 3'd4);
  end
endfunction

function automatic logic plan_ready(input logic flow, input logic [10:0] frame_width, input lemma_plan_t plan);
  plan_ready = 1'b1;
  for (int b = 0; b < 5; b++) begin
    plan_ready &= beat_ready(flow, frame_width, plan, 3'(b));
  end
endfunction

lemma_fetch_t fetch [7];
lemma_shape_t shape [8];
lemma_plan_t  plan;
lemma_plan_t  plan_next;
logic [2:0]   beat [8];
logic [2:0]   beat_7 = '0;
logic         busy;
logic [2:0]   forming;

always @(posedge core_clk) begin
  if (u_original.step) begin
    beat_7 <= u_original.fetch_stage[6].beat;
  end
end

always_comb begin
  for (int k = 0; k < 7; k++) begin
    fetch[k] = lemma_fetch_t'(u_original.fetch_stage[k]);
    beat[k]  = fetch[k].beat;
  end
  beat[7] = beat_7;
  for (int k = 0; k < 8; k++) begin
    shape[k] = lemma_shape_t'(u_original.shape_stage[k]);
  end
  plan      = lemma_plan_t'(u_original.plan);
  plan_next = lemma_plan_t'(u_original.plan_next);
  busy      = u_original.terms_fresh || u_original.head_fresh || u_original.draft_valid
              || u_original.gen_active || |u_original.stage_valid;
  forming   = u_original.flow ? 3'd6 : 3'd7;
end

// frame constants, head and draft
always @(posedge core_clk) begin
  // the active set has reached the frame constants
  `CLAIM_2(u_original.mode_copy == u_env.mode_1);
  `CLAIM_2(u_original.width_copy == u_env.width_1);
  `CLAIM_2(u_original.height_copy == u_env.height_1);
  if (busy) begin
    `CLAIM_2(u_env.settled_1 && u_env.settled_2);
  end
  if (u_env.settled_1 && u_env.settled_2) begin
    `CLAIM_2(u_original.flow == mode && u_original.mode_copy == mode);
    `CLAIM_2(u_original.frame_width == width && u_original.frame_height == height);
    `CLAIM_2(u_original.last_word == width[10:3] - 8'd1);
    `CLAIM_2(u_original.last_column == width - 11'd1);
    `CLAIM_2(u_original.second_last_column == width - 11'd2);
    `CLAIM_2(u_original.last_row == height - 11'd1);
    `CLAIM_2(u_original.column_offset == (mode ? 4'd5 : 4'd11));
  end

  // head, draft and plan
  if (u_original.terms_fresh) begin
    `CLAIM_2(field_valid && !u_original.field_pop);
  end
  if (u_original.head_fresh) begin
    `CLAIM_2(u_original.terms_fresh);
    `CLAIM_2(u_original.head_anchor == u_original.anchor_next);
  end
  if (u_original.draft_valid) begin
    `CLAIM_2(u_original.head_fresh);
  end
  if (u_original.terms_fresh && !u_original.draft_valid) begin
    `CLAIM_2(u_original.near_top == (u_original.draft_y > 11'd7 ? 3'd7 : u_original.draft_y[2:0]));
    `CLAIM_2(u_original.near_bottom == (u_original.last_row - u_original.draft_y > 11'd15 ? 4'd15
                                       : 4'(u_original.last_row - u_original.draft_y)));
  end
  if (u_env.settled_1 && u_env.settled_2) begin
    `CLAIM_2(u_original.draft_x < u_original.frame_width && u_original.draft_y <= u_original.frame_height);
  end else begin
    `CLAIM_2(u_original.draft_x == 11'd0 && u_original.draft_y == 11'd0 && !busy);
  end
  if (u_original.gen_active) begin
    `CLAIM_2(u_original.gen_beat <= 3'd4);
  end
end

// plans worked out from a legal anchor
always @(posedge core_clk) begin
  if (u_original.draft_valid) begin
    `CLAIM_3(plan_ready(u_original.flow, u_original.frame_width, plan_next));
  end
  // one job a beat, because all five in one job gave no answer in 600 s
  if (u_original.gen_active) begin
    `CLAIM_4(beat_ready(u_original.flow, u_original.frame_width, plan, 3'd0));
    `CLAIM_5(beat_ready(u_original.flow, u_original.frame_width, plan, 3'd1));
    `CLAIM_6(beat_ready(u_original.flow, u_original.frame_width, plan, 3'd2));
    `CLAIM_7(beat_ready(u_original.flow, u_original.frame_width, plan, 3'd3));
    `CLAIM_8(beat_ready(u_original.flow, u_original.frame_width, plan, 3'd4));
  end
end

always @(posedge core_clk) begin
  // The beats of the pixel being sent are in consecutive stages behind it.
  for (int j = 0; j < 4; j++) begin
    if (u_original.gen_active && u_original.gen_beat > 3'(j)) begin
      `CLAIM_9(u_original.gen_wait == 2'd0);
      `CLAIM_9(u_original.stage_valid[j]);
      `CLAIM_9(beat[j] == u_original.gen_beat - 3'd1 - 3'(j));
      `CLAIM_9(fetch[j].extra == plan_extra(u_original.flow, plan, beat[j]));
      `CLAIM_9(fetch[j].extra_high == plan.extra_high);
      `CLAIM_9(shape[j].keep == (plan.reading && beat[j] == plan.reader));
      `CLAIM_9(fetch[j].slot == plan_slot(plan, beat[j]));
    end
  end
  for (int k = 0; k < 8; k++) begin
    if (u_original.stage_valid[k]) begin
      `CLAIM_9(beat[k] <= 3'd4);
      `CLAIM_9(shape[k].first == (beat[k] == 3'd0));
      if (beat[k] != 3'd0 && k < 7) begin
        `CLAIM_9(u_original.stage_valid[k + 1] && beat[k + 1] == beat[k] - 3'd1);
      end
      if (beat[k] != 3'd4) begin
        if (k == 0) begin
          `CLAIM_9(u_original.gen_active && u_original.gen_wait == 2'd0 && u_original.gen_beat == beat[k] + 3'd1);
        end else begin
          `CLAIM_9(u_original.stage_valid[k - 1] && beat[k - 1] == beat[k] + 3'd1);
        end
      end
    end
  end

  // The forming step's registers follow the beat in the stage before it.
  if (u_original.shape_valid) begin
    `CLAIM_9(slot4_used == shape_takes_slot4(u_original.flow, u_original.frame_width, shape[forming]));
  end

  // Every beat that will take slot 4 finds it loaded by then.
  for (int k = 0; k < 8; k++) begin
    if (u_original.stage_valid[k] && shape_takes_slot4(u_original.flow, u_original.frame_width, shape[k])) begin
      if (u_original.flow) begin
        if (k < 7) begin
          logic found;
          logic high;
          found = 1'b0;
          high  = 1'b0;
          for (int j = k + 1; j < 7; j++) begin
            if (!found && u_original.stage_valid[j] && fetch[j].extra) begin
              found = 1'b1;
              high  = fetch[j].extra_high;
            end
          end
          `CLAIM_9(found ? high : !stale);
        end
      end else begin
        logic loaded;
        loaded = !stale;
        for (int j = k + 1; j < 8; j++) begin
          if (u_original.stage_valid[j] && shape[j].keep) begin
            loaded = 1'b1;
          end
        end
        for (int j = (k > 0 ? k - 1 : 0); j < 6; j++) begin
          if (u_original.stage_valid[j] && fetch[j].slot && beat[j] == 3'd4) begin
            loaded = 1'b1;
          end
        end
        if (k == 0 && u_original.gen_active && u_original.gen_wait == 2'd0 && u_original.gen_beat == 3'd4
            && plan_slot(plan, 3'd4)) begin
          loaded = 1'b1;
        end
        `CLAIM_9(loaded);
      end
    end
  end

  // the lemma
  if (u_original.step && u_original.shape_valid) begin
    `CLAIM_9(!(stale && slot4_used));
  end

  // Pixels are sent whole: a pixel may issue with its first beat in the
  // output register or in the forming step, and the others follow.
  if (u_original.out_first) begin
    `CLAIM_9(u_original.out_valid);
  end
  if (!u_original.out_valid) begin
    `CLAIM_9(!u_original.shape_valid || beat[forming] == 3'd0);
  end
  if (u_original.out_valid && u_original.send_count == 3'd0) begin
    `CLAIM_9(u_original.out_first && u_original.shape_valid && beat[forming] == 3'd1);
  end
  if (u_original.px_valid) begin
    `CLAIM_9(u_original.send_count == 3'd0 && u_original.out_valid && u_original.out_first
            && u_original.shape_valid && beat[forming] == 3'd1
            || u_original.send_count == 3'd1 && u_original.shape_valid && beat[forming] == 3'd0);
  end
  if (u_original.win_valid) begin
    `CLAIM_9(u_original.win_beat <= 3'd4 && u_original.send_count == 3'd5 - u_original.win_beat);
    `CLAIM_9(u_original.out_valid);
    if (u_original.win_beat != 3'd4) begin
      `CLAIM_9(u_original.shape_valid && beat[forming] == u_original.win_beat + 3'd1);
      `CLAIM_9(u_env.issues[u_original.win_beat]);
    end else begin
      `CLAIM_9(!u_original.shape_valid || beat[forming] == 3'd0);
    end
  end else begin
    `CLAIM_9(u_original.send_count == 3'd0);
  end
end

// Slot 4 may differ only while stale is set, and the output register only
// while it holds no beat. Each quarter of the output register has a job of
// its own, because the whole register or a half gave no answer in 600 s.
always @(posedge core_clk) begin
  `CLAIM_10(u_original.g_ring[0].word_n == u_mutant.g_ring[0].word_n);
  `CLAIM_10(u_original.g_ring[1].word_n == u_mutant.g_ring[1].word_n);
  `CLAIM_10(u_original.g_ring[2].word_n == u_mutant.g_ring[2].word_n);
  `CLAIM_10(u_original.g_ring[3].word_n == u_mutant.g_ring[3].word_n);
  if (!stale) begin
    `CLAIM_10(u_original.g_ring[4].word_n == u_mutant.g_ring[4].word_n);
  end
  if (u_original.out_valid) begin
    `CLAIM_11(u_original.win_data_n[47:0] == u_mutant.win_data_n[47:0]);
    `CLAIM_12(u_original.win_data_n[95:48] == u_mutant.win_data_n[95:48]);
    `CLAIM_13(u_original.win_data_n[143:96] == u_mutant.win_data_n[143:96]);
    `CLAIM_14(u_original.win_data_n[191:144] == u_mutant.win_data_n[191:144]);
  end
end
