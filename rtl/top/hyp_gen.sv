// Candidate generator of the PatchMatch loop.
// A pixel issues when the front end offers it, five cycles after the previous
// issue, once its row-above neighbours are read and the output FIFO has room
// for it and every pixel in flight. One three-term former builds t0 to t2 of
// all twelve candidates in the issue cycle and t3 to t5 in the next cycle.
// Short shift registers keep what each pixel in flight was formed from, so
// the winner that the minimum picks is formed again, sent to the output FIFO
// and the row store, and moved by (5, 0) for the pixel five places on.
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
  input  logic         min_valid,
  input  logic [3:0]   min_index,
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
  output logic [9:0]   row_read_word,
  input  logic [191:0] row_read_hyp,
  output logic         row_write,
  output logic [9:0]   row_write_word,
  output logic [255:0] row_write_data
);

  localparam logic [6:0][15:0] SEEDS = {
    16'hBEEF, 16'h9DAB, 16'h7B89, 16'h5A67, 16'h3C4F, 16'h1D2B, 16'hACE1
  };

  typedef struct packed {
    logic        last;
    logic        first;
    logic        line_last;
    logic        left_missing;
    logic        up_missing;
    logic        right_missing;
    logic        back_missing;
    logic [10:0] x;
  } pixel_info_t;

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

  function automatic logic [15:0] perturb(input logic [15:0] term, input logic [15:0] rotated,
                                          input logic [15:0] mask, input logic [15:0] top,
                                          input logic [15:0] above);
    logic [15:0] field;
    logic [15:0] offset;
    field = rotated & mask;
    offset = field | (above & {16{|(field & top)}});
    return sat16({term[15], term} + {offset[15], offset});
  endfunction

  // mask decode
  // The top bit of each mask is the sign of its field, and the bits above it
  // are the sign extension. The masks hold still through a frame.
  logic [5:0][15:0] mask_term;
  logic [5:0][15:0] mask_top;
  logic [5:0][15:0] mask_above;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      mask_term[i] = masks[16*i +: 16];
      for (int k = 0; k < 16; k++) begin
        mask_above[i][k] = (mask_term[i] >> k) == 16'd0;
      end
      mask_top[i] = mask_term[i] & {1'b1, mask_above[i][15:1]};
    end
  end

  // state
  logic [2:0]        gap;
  logic              second_beat;
  logic [2:0]        in_flight;
  logic              draining;
  logic [6:0][15:0]  lfsr;
  logic [6:0][15:0]  lfsr_retire;
  logic [191:0]      above_word;
  logic              above_valid;
  logic              read_wait;
  logic [9:0]        read_word;
  logic [95:0]       above_next;
  logic [5:0][95:0]  above_hyp;
  logic [3:0][95:0]  own_hyp;
  pixel_info_t [3:0] own_info;
  logic [4:0][95:0]  moved_hyp;
  logic              win_valid;
  logic [95:0]       win_hyp;
  logic [15:0]       win_cost;
  logic [3:0]        win_index;
  logic [10:0]       win_x;
  logic              win_first;
  logic              win_line_last;
  logic              win_last;
  logic [127:0]      even_result;

  // issue decision
  assign issue = px_valid && gap == 3'd0 && above_valid && !draining
              && res_free > {2'b00, in_flight};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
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

  // pixel flags
  pixel_info_t px_info;

  always_comb begin
    px_info.x = px_x;
    px_info.last = px_last;
    px_info.first = px_x == 11'd0 && px_y == 11'd0;
    px_info.line_last = px_x == width - 11'd1;
    px_info.up_missing = px_y == 11'd0;
    px_info.left_missing = px_x == 11'd0 || px_info.up_missing;
    px_info.right_missing = px_info.line_last || px_info.up_missing;
    px_info.back_missing = px_x < 11'd5;
  end

  // pixels in flight
  // Each shift register moves on at issue, so the oldest pixel sits
  // in_flight - 1 places deep when its winner is formed. After an issue,
  // above_hyp[0] to [2] hold the row-above neighbours at x+1, x and x-1 of
  // the newest pixel.
  assign above_next = px_x[0] ? above_word[95:0] : above_word[191:96];

  logic issue_clk;

  pme_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    own_hyp <= {own_hyp[2:0], px_hyp};
    own_info <= {own_info[2:0], px_info};
    above_hyp <= {above_hyp[4:0], above_next};
  end

  // candidate sources
  // Beat 0 is formed in the issue cycle from the front end and the row-above
  // word, beat 1 a cycle later from the registers that the issue loaded.
  logic [47:0]      form_own;
  logic [47:0]      form_left;
  logic [47:0]      form_up;
  logic [47:0]      form_right;
  logic [47:0]      form_back;
  logic             left_missing;
  logic             up_missing;
  logic             right_missing;
  logic             back_missing;
  logic [2:0]       back_slot;
  logic [95:0]      back_hyp;
  logic [2:0][15:0] form_mask;
  logic [2:0][15:0] form_top;
  logic [2:0][15:0] form_above;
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

  always_comb begin
    if (second_beat) begin
      form_own = own_hyp[0][95:48];
      form_left = above_hyp[2][95:48];
      form_up = above_hyp[1][95:48];
      form_right = above_hyp[0][95:48];
      form_back = back_hyp[95:48];
      left_missing = own_info[0].left_missing;
      up_missing = own_info[0].up_missing;
      right_missing = own_info[0].right_missing;
      back_missing = own_info[0].back_missing;
      form_mask = mask_term[5:3];
      form_top = mask_top[5:3];
      form_above = mask_above[5:3];
    end else begin
      form_own = px_hyp[47:0];
      form_left = above_hyp[1][47:0];
      form_up = above_hyp[0][47:0];
      form_right = above_next[47:0];
      form_back = back_hyp[47:0];
      left_missing = px_info.left_missing;
      up_missing = px_info.up_missing;
      right_missing = px_info.right_missing;
      back_missing = px_info.back_missing;
      form_mask = mask_term[2:0];
      form_top = mask_top[2:0];
      form_above = mask_above[2:0];
    end
  end

  // candidate formation
  logic [15:0] rotated;

  always_comb begin
    formed[0] = form_own;
    formed[1] = left_missing ? form_own : move_down(form_left, 1'b1, 1'b0);
    formed[2] = up_missing ? form_own : move_down(form_up, 1'b0, 1'b0);
    formed[3] = right_missing ? form_own : move_down(form_right, 1'b0, 1'b1);
    formed[4] = back_missing ? form_own : form_back;

    for (int c = 0; c < 7; c++) begin
      for (int i = 0; i < 3; i++) begin
        if (second_beat) begin
          rotated = rotl16(lfsr[c], (5 * (i + 3)) % 16);
        end else begin
          rotated = rotl16(lfsr[c], 5 * i);
        end
        formed[5+c][16*i +: 16] = perturb(form_own[16*i +: 16], rotated, form_mask[i],
                                          form_top[i], form_above[i]);
      end
    end

    // stereo
    if (second_beat && !mode) begin
      formed = '0;
    end
  end

  // issue register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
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
  // steps with every winner, so it always holds the state of the oldest pixel
  // in flight and no state needs to be kept per pixel.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lfsr <= SEEDS;
      lfsr_retire <= SEEDS;
    end else begin
      for (int c = 0; c < 7; c++) begin
        if (second_beat) begin
          lfsr[c] <= lfsr_advance(lfsr[c]);
        end
        if (min_valid) begin
          lfsr_retire[c] <= lfsr_advance(lfsr_retire[c]);
        end
      end
    end
  end

  // winner formed again
  logic [1:0]   retire_slot;
  logic [95:0]  retire_own;
  pixel_info_t  retire_info;
  logic [95:0]  retire_left;
  logic [95:0]  retire_up;
  logic [95:0]  retire_right;
  logic [95:0]  neighbour;
  logic         neighbour_missing;
  logic         add_t1;
  logic         sub_t1;
  logic [95:0]  neighbour_moved;
  logic [15:0]  retire_state;
  logic [95:0]  perturbed;
  logic [95:0]  winner;

  assign retire_slot = 2'(in_flight - 3'd1);

  always_comb begin
    retire_own = own_hyp[retire_slot];
    retire_info = own_info[retire_slot];
    retire_left = above_hyp[{1'b0, retire_slot} + 3'd2];
    retire_up = above_hyp[{1'b0, retire_slot} + 3'd1];
    retire_right = above_hyp[{1'b0, retire_slot}];

    // row above
    case (min_index)
      4'd1: begin
        neighbour = retire_left;
        neighbour_missing = retire_info.left_missing;
        add_t1 = 1'b1;
        sub_t1 = 1'b0;
      end
      4'd2: begin
        neighbour = retire_up;
        neighbour_missing = retire_info.up_missing;
        add_t1 = 1'b0;
        sub_t1 = 1'b0;
      end
      default: begin
        neighbour = retire_right;
        neighbour_missing = retire_info.right_missing;
        add_t1 = 1'b0;
        sub_t1 = 1'b1;
      end
    endcase
    neighbour_moved = {move_down(neighbour[95:48], add_t1, sub_t1),
                       move_down(neighbour[47:0], add_t1, sub_t1)};

    // perturbation
    retire_state = lfsr_retire[0];
    for (int c = 1; c < 7; c++) begin
      if (min_index == 4'(c + 5)) begin
        retire_state = lfsr_retire[c];
      end
    end
    for (int i = 0; i < 6; i++) begin
      perturbed[16*i +: 16] = perturb(retire_own[16*i +: 16], rotl16(retire_state, (5 * i) % 16),
                                      mask_term[i], mask_top[i], mask_above[i]);
    end

    case (min_index)
      4'd1, 4'd2, 4'd3: winner = neighbour_missing ? retire_own : neighbour_moved;
      4'd4: winner = retire_info.back_missing ? retire_own : moved_hyp[4];
      4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11: winner = perturbed;
      default: winner = retire_own;
    endcase

    // stereo
    if (!mode) begin
      winner[95:48] = '0;
    end
  end

  // winner register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= min_valid;
    end
  end

  logic win_clk;

  pme_clock_gate u_win_gate (
    .clk         (core_clk),
    .enable      (min_valid),
    .test_enable (scan_en),
    .gated_clk   (win_clk)
  );

  always_ff @(posedge win_clk) begin
    win_hyp <= winner;
    win_cost <= min_cost;
    win_index <= min_index;
    win_x <= retire_info.x;
    win_first <= retire_info.first;
    win_line_last <= retire_info.line_last;
    win_last <= retire_info.last;
  end

  // moved winners, newest first
  logic moved_clk;

  pme_clock_gate u_moved_gate (
    .clk         (core_clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .gated_clk   (moved_clk)
  );

  always_ff @(posedge moved_clk) begin
    moved_hyp <= {moved_hyp[3:0], move_right(win_hyp[95:48]), move_right(win_hyp[47:0])};
  end

  // result
  assign res_valid = win_valid;
  assign res_data = {12'd0, win_index, win_cost, win_hyp};
  assign res_first = win_first;
  assign res_line_last = win_line_last;
  assign frame_done = win_valid && win_last;

  // row store writes
  // A word is written when its odd pixel wins, with the even pixel's result
  // from the cycle it won.
  assign row_write = win_valid && win_x[0];
  assign row_write_word = win_x[10:1];
  assign row_write_data = {res_data, even_result};

  logic even_clk;

  pme_clock_gate u_even_gate (
    .clk         (core_clk),
    .enable      (win_valid && !win_x[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_result <= res_data;
  end

  // row store reads
  // Words are read in raster order, one word ahead of the issue and in a
  // cycle without a write. The read address wraps at the end of each row, and
  // the words read for the first row of a frame are never used.
  assign row_read = !above_valid && !read_wait && !row_write;
  assign row_read_word = read_word;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      above_valid <= 1'b0;
      read_wait <= 1'b0;
      read_word <= 10'd0;
    end else begin
      read_wait <= row_read;
      if (frame_done) begin
        above_valid <= 1'b0;
        read_word <= 10'd0;
      end else if (read_wait) begin
        above_valid <= 1'b1;
        if (read_word == width[10:1] - 10'd1) begin
          read_word <= 10'd0;
        end else begin
          read_word <= read_word + 10'd1;
        end
      end else if (issue && !px_x[0]) begin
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
    above_word <= row_read_hyp;
  end

endmodule
