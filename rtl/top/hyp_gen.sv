// Candidate generator of the PatchMatch loop.
// A pixel issues at most every five cycles, and one former builds t0 to t2 of
// its twelve candidates in the issue cycle and t3 to t5 in the next. While
// the minimum is found, we form the oldest pixel's best row-above candidate
// and its best candidate of tiles 4 to 11 again, so that the winner is only a
// select. The winner goes to the output FIFO and the row store, and is moved
// by (5, 0) for the pixel five places on.
module hyp_gen (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // active configuration
  input  logic         mode,
  input  logic [10:0]  width,
  input  logic [95:0]  masks,

  // next pixel from the front end
  input  logic         px_valid,
  input  logic [95:0]  px_hyp,
  input  logic [10:0]  px_x,
  input  logic [10:0]  px_y,
  input  logic         px_last,
  output logic         issue,

  // issue register, tile k in [48k+47:48k]
  output logic         cand_valid,
  output logic         cand_beat,
  output logic [575:0] cand_data,

  // minimum of the twelve costs
  input  logic         group_valid,
  input  logic [11:0]  group_winner,
  input  logic         high_second,
  input  logic         min_valid,
  input  logic [3:0]   min_index,
  input  logic         min_low,
  input  logic [15:0]  min_cost,

  // field output FIFO
  input  logic [4:0]   res_free,
  output logic         res_valid,
  output logic [127:0] res_data,
  output logic         res_first,
  output logic         res_line_last,
  output logic         frame_done,

  // row store
  output logic         row_read,
  output logic [10:0]  row_read_column,
  input  logic [95:0]  row_read_hyp,
  output logic         row_write,
  output logic [9:0]   row_write_word,
  output logic [191:0] row_write_data
);

  localparam logic [6:0][15:0] SEEDS = {
    16'hBEEF, 16'h9DAB, 16'h7B89, 16'h5A67, 16'h3C4F, 16'h1D2B, 16'hACE1
  };

  typedef struct packed {
    logic left;
    logic up;
    logic right;
    logic back;
  } missing_t;

  // arithmetic
  function automatic logic [15:0] sat16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7FFF;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] rotl16(input logic [15:0] value, input int amount);
    return (value << amount) | (value >> (16 - amount));
  endfunction

  function automatic logic [15:0] lfsr_advance(input logic [15:0] state);
    logic [15:0] next;
    next = state;
    for (int step = 0; step < 5; step++) begin
      next = (next >> 1) ^ (next[0] ? 16'hB400 : 16'h0000);
    end
    return next;
  endfunction

  // Three terms (t0, t1, t2) of a row-above winner moved by (dxn, 1), where
  // dxn is 1 for add_t1, -1 for sub_t1 and 0 otherwise.
  function automatic logic [47:0] move_down(input logic [47:0] terms, input logic add_t1,
                                            input logic sub_t1);
    logic signed [17:0] t0;
    logic signed [17:0] t1;
    logic signed [17:0] slope;
    logic signed [16:0] sum;
    t0 = 18'(signed'(terms[15:0]));
    t1 = 18'(signed'(terms[31:16]));
    slope = 18'(signed'(terms[47:32]));
    if (add_t1) begin
      slope = slope + t1;
    end
    if (sub_t1) begin
      slope = slope - t1;
    end
    sum = 17'(t0 + (slope >>> 8));
    return {terms[47:16], sat16(sum)};
  endfunction

  // three terms of a winner moved by (5, 0)
  function automatic logic [47:0] move_right(input logic [47:0] terms);
    logic signed [18:0] t0;
    logic signed [18:0] t1;
    logic signed [18:0] slope;
    logic signed [16:0] sum;
    t0 = 19'(signed'(terms[15:0]));
    t1 = 19'(signed'(terms[31:16]));
    slope = (t1 <<< 2) + t1;
    sum = 17'(t0 + (slope >>> 8));
    return {terms[47:16], sat16(sum)};
  endfunction

  // a term plus a masked LFSR field, sign-extended from its top bit
  function automatic logic [15:0] add_field(input logic [15:0] term, input logic [15:0] field,
                                            input logic sign, input logic [15:0] above);
    logic [15:0] offset;
    offset = field | (above & {16{sign}});
    return sat16({term[15], term} + {offset[15], offset});
  endfunction

  // a masked LFSR field, sign-extended from the top bit of its mask
  function automatic logic [15:0] field_offset(input logic [15:0] rotated, input logic [15:0] mask,
                                               input logic [15:0] top, input logic [15:0] above);
    logic [15:0] field;
    field = rotated & mask;
    return field | (above & {16{|(field & top)}});
  endfunction

  // mask decode
  // The top bit of each mask is the sign of its field, and the bits above it
  // are the sign extension. The active set only changes at a frame start,
  // when no pixel is in flight, so the mode and the decoded masks are kept in
  // local registers and the register port's wires end here.
  logic [5:0][15:0] mask_term;
  logic [5:0][15:0] mask_top;
  logic [5:0][15:0] mask_above;
  logic [5:0][15:0] mask_top_next;
  logic [5:0][15:0] mask_above_next;
  logic             flow_mode;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < 16; k++) begin
        mask_above_next[i][k] = (masks[16*i +: 16] >> k) == 16'd0;
      end
      mask_top_next[i] = masks[16*i +: 16] & {1'b1, mask_above_next[i][15:1]};
    end
  end

  always_ff @(posedge core_clk) begin
    mask_term <= masks;
    mask_top <= mask_top_next;
    mask_above <= mask_above_next;
    flow_mode <= mode;
  end

  // local copies
  // The synchronous resets and the last column come from local registers, so
  // that the top's reset tree and the register port's width do not reach
  // into the logic here. The width only changes at a frame start.
  logic        reset_n;
  logic [10:0] last_column;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    last_column <= width - 11'd1;
  end

  // The registers behind the row store's clock gate enables also clear on
  // the top's reset, a cycle before the local copy does. On the copy alone
  // they would stay unknown through the first cycle of reset, and the gates
  // would pass an unknown edge. They still release with the copy.
  logic enable_reset_n;

  assign enable_reset_n = reset_n && rst_n;

  // state
  logic [2:0]       gap;
  logic             second_beat;
  logic [2:0]       in_flight;
  logic             draining;
  logic [6:0][15:0] lfsr;
  logic [6:0][15:0] lfsr_retire;
  logic             above_valid;
  logic             read_wait;
  logic [10:0]      read_column;
  logic [95:0]      above_next;
  logic [2:0][95:0] above_hyp;
  logic [2:0][95:0] above_far;
  logic [2:0]       far_write;
  logic [3:0][95:0] own_hyp;
  logic [3:0]       own_write;
  logic [3:0]       own_read;
  logic [47:0]      own_upper;
  missing_t         own_missing;
  logic [4:0][95:0] moved_hyp;
  logic [10:0]      tail_x;
  logic             tail_top;
  logic             win_valid;
  logic [95:0]      win_hyp;

  // issue decision
  // The output FIFO's free count comes from the west end of the spine, too
  // far for this cycle, so it is registered here and is a cycle old. A
  // result written in the last cycle is not out of that count yet, while
  // the pixel has already left in_flight, so it is counted once more. A
  // FIFO read in the last cycle is not seen yet, which only holds an issue
  // back by a cycle when the FIFO is nearly full.
  logic [4:0] res_free_seen;
  logic       res_written;

  always_ff @(posedge core_clk) begin
    res_free_seen <= res_free;
    res_written <= win_valid;
  end

  assign issue = px_valid && gap == 3'd0 && above_valid && !draining
              && res_free_seen > {2'b00, in_flight} + {4'b0000, res_written};

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      gap <= 3'd0;
      second_beat <= 1'b0;
      in_flight <= 3'd0;
      draining <= 1'b0;
    end else begin
      second_beat <= issue;

      if (issue) begin
        gap <= 3'd4;
      end else if (gap != 3'd0) begin
        gap <= gap - 3'd1;
      end

      if (issue && !win_valid) begin
        in_flight <= in_flight + 3'd1;
      end else if (!issue && win_valid) begin
        in_flight <= in_flight - 3'd1;
      end

      if (issue && px_last) begin
        draining <= 1'b1;
      end else if (frame_done) begin
        draining <= 1'b0;
      end
    end
  end

  missing_t px_missing;

  assign px_missing.up = px_y == 11'd0;
  assign px_missing.left = px_x == 11'd0 || px_missing.up;
  assign px_missing.right = px_x == last_column || px_missing.up;
  assign px_missing.back = px_x < 11'd5;

  // pixels in flight
  // above_hyp moves on at issue, so that after an issue [0] to [2] hold the
  // row-above neighbours at x+1, x and x-1 of the newest pixel. The columns
  // that drop out of it and the own hypotheses go to ring buffers. Their
  // entries load from a shared input, which saves the inverter that each
  // stage of a shift register needs behind its flop.
  logic issue_clk;

  pme_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    above_hyp <= {above_hyp[1:0], above_next};
    own_upper <= flow_mode ? px_hyp[95:48] : '0;
    own_missing <= px_missing;
  end

  for (genvar k = 0; k < 4; k++) begin : g_own
    logic        own_clk;
    logic [95:0] entry;

    pme_clock_gate u_own_gate (
      .clk         (core_clk),
      .enable      (issue && own_write[k]),
      .test_enable (scan_en),
      .gated_clk   (own_clk)
    );

    always_ff @(posedge own_clk) begin
      entry <= px_hyp;
    end

    assign own_hyp[k] = entry;
  end

  for (genvar k = 0; k < 3; k++) begin : g_far
    logic        far_clk;
    logic [95:0] entry;

    pme_clock_gate u_far_gate (
      .clk         (core_clk),
      .enable      (issue && far_write[k]),
      .test_enable (scan_en),
      .gated_clk   (far_clk)
    );

    always_ff @(posedge far_clk) begin
      entry <= above_hyp[2];
    end

    assign above_far[k] = entry;
  end

  // ring pointers, one-hot
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      own_write <= 4'b0001;
      own_read <= 4'b0001;
      far_write <= 3'b001;
    end else begin
      if (issue) begin
        own_write <= {own_write[2:0], own_write[3]};
        far_write <= {far_write[1:0], far_write[2]};
      end
      if (group_valid) begin
        own_read <= {own_read[2:0], own_read[3]};
      end
    end
  end

  // candidate sources
  // Beat 0 is formed in the issue cycle from the front end and the row-above
  // column, beat 1 a cycle later from the registers that the issue loaded.
  // In stereo, beat 1 zeroes the own terms and the offsets. The other sources
  // are winners of the same frame, which are already zero there, or stand in
  // for a missing neighbour with the own hypothesis, so every candidate comes
  // out zero.
  logic [47:0]       form_own;
  logic [47:0]       form_left;
  logic [47:0]       form_up;
  logic [47:0]       form_right;
  logic [47:0]       form_back;
  missing_t          form_missing;
  logic [2:0]        back_slot;
  logic [95:0]       back_hyp;
  logic [11:0][47:0] formed;

  // The moved winner of x-5 is as many places deep as winners have been
  // moved since, which is four less the pixels still in flight before x.
  assign back_slot = second_beat ? 3'd5 - in_flight : 3'd4 - in_flight;

  always_comb begin
    back_hyp = moved_hyp[4];
    for (int k = 0; k < 4; k++) begin
      if (back_slot == 3'(k)) begin
        back_hyp = moved_hyp[k];
      end
    end
  end

  // Each source has its own copy of second_beat, because one select would
  // fan out across the whole issue register. The stereo zeroing of t3 to t5
  // is done where the issue loads them, to keep it out of the adders' path.
  logic [4:0] beat_copy;

  always_ff @(posedge core_clk) begin
    beat_copy <= {5{issue}};
  end

  assign form_own = beat_copy[0] ? own_upper : px_hyp[47:0];
  assign form_missing = beat_copy[0] ? own_missing : px_missing;
  assign form_left = beat_copy[1] ? above_hyp[2][95:48] : above_hyp[1][47:0];
  assign form_up = beat_copy[2] ? above_hyp[1][95:48] : above_hyp[0][47:0];
  assign form_right = beat_copy[3] ? above_hyp[0][95:48] : above_next[47:0];
  assign form_back = beat_copy[4] ? back_hyp[95:48] : back_hyp[47:0];

  // perturbation offsets
  // The fields do not depend on the winners, so we register them a cycle
  // ahead from the LFSR state that the former would see. Between pixels that
  // state holds still, and in the issue cycle the beat 1 state is the issue
  // state turned right by one. In stereo the beat 1 offsets are zero.
  logic [6:0][2:0][15:0] offset_early;
  logic [6:0][2:0][15:0] offset_late;
  logic [6:0][2:0][15:0] form_offset;
  logic [6:0][2:0]       offset_beat;

  always_ff @(posedge core_clk) begin
    offset_beat <= {21{issue}};
    for (int c = 0; c < 7; c++) begin
      for (int i = 0; i < 3; i++) begin
        offset_early[c][i] <= field_offset(rotl16(lfsr[c], 5 * i), mask_term[i], mask_top[i],
                                           mask_above[i]);
        if (flow_mode) begin
          offset_late[c][i] <= field_offset(rotl16({lfsr[c][0], lfsr[c][15:1]}, 5 * i),
                                            mask_term[3+i], mask_top[3+i], mask_above[3+i]);
        end else begin
          offset_late[c][i] <= '0;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 7; c++) begin
      for (int i = 0; i < 3; i++) begin
        form_offset[c][i] = offset_beat[c][i] ? offset_late[c][i] : offset_early[c][i];
      end
    end
  end

  // candidate formation
  always_comb begin
    formed[0] = form_own;
    formed[1] = form_missing.left ? form_own : move_down(form_left, 1'b1, 1'b0);
    formed[2] = form_missing.up ? form_own : move_down(form_up, 1'b0, 1'b0);
    formed[3] = form_missing.right ? form_own : move_down(form_right, 1'b0, 1'b1);
    formed[4] = form_missing.back ? form_own : form_back;

    for (int c = 0; c < 7; c++) begin
      for (int i = 0; i < 3; i++) begin
        formed[5+c][16*i +: 16] = sat16({form_own[16*i+15], form_own[16*i +: 16]}
                                        + {form_offset[c][i][15], form_offset[c][i]});
      end
    end
  end

  // issue register
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
      cand_beat <= 1'b0;
    end else begin
      cand_valid <= issue || second_beat;
      cand_beat <= second_beat;
    end
  end

  logic cand_clk;

  pme_clock_gate u_cand_gate (
    .clk         (core_clk),
    .enable      (issue || second_beat),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_data <= formed;
  end

  // LFSRs
  // The issue copy steps after beat 1 of every issued pixel. The retire copy
  // steps with every winner, so it holds the state of the oldest pixel in
  // flight and no state is kept per pixel. Beat 1 rotates terms 3 to 5 by
  // 15, 4 and 9, one less than beat 0 rotates terms 0 to 2, so the issue copy
  // is held turned right by one bit during beat 1 and the former keeps the
  // rotations of beat 0.
  logic lfsr_clk;
  logic retire_clk;

  pme_clock_gate u_lfsr_gate (
    .clk         (core_clk),
    .enable      (issue || second_beat || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (lfsr_clk)
  );

  pme_clock_gate u_retire_gate (
    .clk         (core_clk),
    .enable      (min_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge lfsr_clk) begin
    if (!reset_n) begin
      lfsr <= SEEDS;
    end else if (second_beat) begin
      for (int c = 0; c < 7; c++) begin
        lfsr[c] <= lfsr_advance({lfsr[c][14:0], lfsr[c][15]});
      end
    end else begin
      for (int c = 0; c < 7; c++) begin
        lfsr[c] <= {lfsr[c][0], lfsr[c][15:1]};
      end
    end
  end

  always_ff @(posedge retire_clk) begin
    if (!reset_n) begin
      lfsr_retire <= SEEDS;
    end else begin
      for (int c = 0; c < 7; c++) begin
        lfsr_retire[c] <= lfsr_advance(lfsr_retire[c]);
      end
    end
  end

  // oldest pixel in flight
  // Its column and row-0 flag count winners from the frame start. The flags
  // are registered a cycle after the count moves, which is in time because
  // winners are at least five cycles apart.
  logic [1:0] tail_slot;
  logic       tail_line_last;
  logic       tail_first;
  missing_t   tail_missing;

  assign tail_slot = 2'(in_flight - 3'd1);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tail_x <= 11'd0;
      tail_top <= 1'b1;
    end else if (frame_done) begin
      tail_x <= 11'd0;
      tail_top <= 1'b1;
    end else if (win_valid) begin
      if (tail_line_last) begin
        tail_x <= 11'd0;
        tail_top <= 1'b0;
      end else begin
        tail_x <= tail_x + 11'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    tail_line_last <= tail_x == last_column;
    tail_first <= tail_x == 11'd0 && tail_top;
    tail_missing.up <= tail_top;
    tail_missing.left <= tail_x == 11'd0 || tail_top;
    tail_missing.right <= tail_x == last_column || tail_top;
    tail_missing.back <= tail_x < 11'd5;
  end

  // winner sources
  // Between the two stages of the minimum we take the oldest pixel's own
  // hypothesis, the row-above winner that tiles 0 to 3 picked and the
  // perturbation fields of the best of tiles 4 to 11. Beside the last
  // comparison they become the candidate of each side. low_hyp and high_hyp
  // hold the sources first and the two candidates after, so together they
  // are the winner register, and a registered flag picks the winner.
  logic [5:0][95:0] column;
  logic [3:0]       low_index;
  logic [3:0]       mid_index;
  logic [3:0]       top_index;
  logic [95:0]      neighbour_next;
  logic [95:0]      own_next;
  logic [15:0]      mid_state;
  logic [15:0]      top_state;
  logic [15:0]      high_state;
  logic [95:0]      low_hyp;
  logic [95:0]      high_hyp;
  logic             neighbour_add;
  logic             neighbour_sub;
  logic [5:0][15:0] high_field;
  logic [5:0]       high_sign;
  logic             high_back;
  logic             take_high;

  assign low_index = group_winner[3:0];
  assign mid_index = group_winner[7:4];
  assign top_index = group_winner[11:8];

  // row-above columns by position, above_far's newest entry at 3
  always_comb begin
    column[2:0] = above_hyp;
    column[5:3] = {above_far[0], above_far[1], above_far[2]};
    for (int k = 1; k < 3; k++) begin
      if (far_write[k]) begin
        column[3] = above_far[(k + 2) % 3];
        column[4] = above_far[(k + 1) % 3];
        column[5] = above_far[k];
      end
    end

    neighbour_next = column[1];
    for (int k = 0; k < 4; k++) begin
      if (tail_slot == 2'(k)) begin
        case (low_index)
          4'd1: neighbour_next = column[k+2];
          4'd3: neighbour_next = column[k];
          default: neighbour_next = column[k+1];
        endcase
      end
    end

    own_next = own_hyp[0];
    for (int k = 1; k < 4; k++) begin
      if (own_read[k]) begin
        own_next = own_hyp[k];
      end
    end

    // Both group winners pick their state before the comparison between
    // them is known.
    mid_state = lfsr_retire[0];
    for (int c = 1; c < 3; c++) begin
      if (mid_index == 4'(c + 5)) begin
        mid_state = lfsr_retire[c];
      end
    end
    top_state = lfsr_retire[3];
    for (int c = 4; c < 7; c++) begin
      if (top_index == 4'(c + 5)) begin
        top_state = lfsr_retire[c];
      end
    end
    high_state = high_second ? top_state : mid_state;
  end

  // candidates of the two sides
  logic [95:0] neighbour_moved;
  logic [95:0] perturbed;
  logic        take_neighbour;
  logic        low_neighbour;

  always_comb begin
    neighbour_moved = {move_down(low_hyp[95:48], neighbour_add, neighbour_sub),
                       move_down(low_hyp[47:0], neighbour_add, neighbour_sub)};
    for (int i = 0; i < 6; i++) begin
      perturbed[16*i +: 16] = add_field(high_hyp[16*i +: 16], high_field[i], high_sign[i],
                                        mask_above[i]);
    end

    take_neighbour = min_low && low_neighbour;
  end

  logic field_clk;
  logic source_clk;

  pme_clock_gate u_field_gate (
    .clk         (core_clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  pme_clock_gate u_source_gate (
    .clk         (core_clk),
    .enable      (group_valid || min_valid),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  // Whether the low group's winner is a present row-above neighbour is
  // decided here, and the minimum only says whether that group won, to keep
  // min_index off the select of low_hyp.
  always_ff @(posedge field_clk) begin
    case (low_index)
      4'd1: low_neighbour <= !tail_missing.left;
      4'd2: low_neighbour <= !tail_missing.up;
      4'd3: low_neighbour <= !tail_missing.right;
      default: low_neighbour <= 1'b0;
    endcase
  end

  // In stereo the own terms t3 to t5 and their fields are taken as zero, so
  // every candidate formed from them is zero there. The row-above and moved
  // winners are zero there already.
  always_ff @(posedge field_clk) begin
    neighbour_add <= low_index == 4'd1;
    neighbour_sub <= low_index == 4'd3;
    for (int i = 0; i < 6; i++) begin
      high_field[i] <= rotl16(high_state, (5 * i) % 16) & mask_term[i];
      high_sign[i] <= |(rotl16(high_state, (5 * i) % 16) & mask_top[i]);
    end
    if (!flow_mode) begin
      high_field[5:3] <= '0;
      high_sign[5:3] <= '0;
    end
    high_back <= !high_second && mid_index == 4'd4;
  end

  // forming is min_valid, in one copy for each half of low_hyp and high_hyp
  // because it selects their inputs. The own hypothesis goes to low_hyp when
  // neither side's candidate wins, as for index 0 or a missing neighbour.
  logic [3:0]  forming;
  logic [95:0] low_next;
  logic [95:0] high_next;

  always_ff @(posedge core_clk) begin
    forming <= {4{group_valid}};
  end

  always_comb begin
    low_next = take_neighbour ? neighbour_moved : high_hyp;
    high_next = high_back ? moved_hyp[4] : perturbed;
  end

  always_ff @(posedge source_clk) begin
    low_hyp[47:0] <= forming[0] ? low_next[47:0] : neighbour_next[47:0];
    low_hyp[95:48] <= forming[1] ? low_next[95:48] : neighbour_next[95:48];
    high_hyp[47:0] <= forming[2] ? high_next[47:0] : own_next[47:0];
    high_hyp[95:48] <= forming[3] ? high_next[95:48] : flow_mode ? own_next[95:48] : '0;
  end

  // The moves of both sides use their own copy of the select.
  logic [1:0] move_high;

  always_ff @(posedge core_clk) begin
    if (min_valid) begin
      take_high <= min_index > 4'd4 || (min_index == 4'd4 && !tail_missing.back);
      move_high <= {2{min_index > 4'd4 || (min_index == 4'd4 && !tail_missing.back)}};
    end
  end

  // winner
  // The minimum holds its index and cost until the next pixel's, and the
  // tail flags move only at the end of this cycle. The last pixel of a frame
  // is the only one in flight when it wins, because nothing issues after it.
  logic win_last;

  always_ff @(posedge core_clk) begin
    if (!enable_reset_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= min_valid;
    end
  end

  assign win_hyp = take_high ? high_hyp : low_hyp;
  assign win_last = draining && in_flight == 3'd1;

  // moved winners, newest first
  // Both sides are moved before the select, so that the adders do not wait
  // for take_high.
  logic        moved_clk;
  logic [95:0] low_moved;
  logic [95:0] high_moved;
  logic [95:0] win_moved;

  assign low_moved = {move_right(low_hyp[95:48]), move_right(low_hyp[47:0])};
  assign high_moved = {move_right(high_hyp[95:48]), move_right(high_hyp[47:0])};
  assign win_moved[47:0] = move_high[0] ? high_moved[47:0] : low_moved[47:0];
  assign win_moved[95:48] = move_high[1] ? high_moved[95:48] : low_moved[95:48];

  pme_clock_gate u_moved_gate (
    .clk         (core_clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .gated_clk   (moved_clk)
  );

  always_ff @(posedge moved_clk) begin
    moved_hyp <= {moved_hyp[3:0], win_moved};
  end

  // result
  assign res_valid = win_valid;
  assign res_data = {12'd0, min_index, min_cost, win_hyp};
  assign res_first = tail_first;
  assign res_line_last = tail_line_last;
  assign frame_done = win_valid && win_last;

  // row store writes
  // A word is written when its odd pixel wins. The even pixel's slopes are
  // still in moved_hyp[0] then, because the move changes only t0 and t3, so
  // only those two terms are kept. Costs and indices are never read back
  // from the row store, so they are not written.
  logic [15:0]  even_t0;
  logic [15:0]  even_t3;
  logic [95:0]  even_hyp;

  logic even_clk;

  pme_clock_gate u_even_gate (
    .clk         (core_clk),
    .enable      (win_valid && !tail_x[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_t0 <= win_hyp[15:0];
    even_t3 <= win_hyp[63:48];
  end

  assign even_hyp = {moved_hyp[0][95:64], even_t3, moved_hyp[0][47:16], even_t0};
  assign row_write = win_valid && tail_x[0];
  assign row_write_word = tail_x[10:1];
  assign row_write_data = {win_hyp, even_hyp};

  // row store reads
  // After each issue the column right of the next pixel is read, in a cycle
  // without a write. The column wraps at the end of a row, so the read for
  // the row's last pixel returns column 0 of its own row, which is the up
  // neighbour of the next row's first pixel. The reads for the first row of
  // a frame are never used.
  assign row_read = !above_valid && !read_wait && !row_write;
  assign row_read_column = read_column;

  always_ff @(posedge core_clk) begin
    if (!enable_reset_n) begin
      above_valid <= 1'b0;
      read_wait <= 1'b0;
      read_column <= 11'd1;
    end else begin
      read_wait <= row_read;
      if (frame_done) begin
        above_valid <= 1'b0;
        read_column <= 11'd1;
      end else if (read_wait) begin
        above_valid <= 1'b1;
        if (read_column == last_column) begin
          read_column <= 11'd0;
        end else begin
          read_column <= read_column + 11'd1;
        end
      end else if (issue) begin
        above_valid <= 1'b0;
      end
    end
  end

  logic above_clk;

  pme_clock_gate u_above_gate (
    .clk         (core_clk),
    .enable      (read_wait),
    .test_enable (scan_en),
    .gated_clk   (above_clk)
  );

  always_ff @(posedge above_clk) begin
    above_next <= row_read_hyp;
  end

endmodule
