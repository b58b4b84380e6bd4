// Pixels are planned in raster order, one beat descriptor a cycle, from the
// anchor (the pixel's own hypothesis). A beat's words all sit in one line
// SRAM, so reads are staggered: in each step, channel k reads word k of the
// beat that entered k steps earlier, and the beat is formed once its last word
// is in. Beats queue in a six-entry FIFO whose head is the output register,
// which lets the next pixel be complete in time for an issue every five cycles.
module window_loader (
  input  logic          core_clk,
  input  logic          rst_n,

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
  input  logic [1023:0] tgt_read_data,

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

  typedef struct packed {
    logic [2:0]  beat;
    logic [10:0] column;
    logic [3:0]  row;
    logic [2:0]  shift;
    logic [4:0]  left;
    logic [4:0]  right;
    logic        row_end;
  } build_t;

  typedef struct packed {
    logic [3:0]  line0;
    logic [3:0]  line1;
    logic [31:0] address;
    build_t      build;
  } beat_t;

  logic        clear;
  logic [2:0]  fifo_count;
  logic        flow;
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic [7:0]  last_word;
  logic [10:0] last_column;
  logic [10:0] second_last_column;
  logic [10:0] last_row;
  logic [3:0]  column_offset;

  assign clear = !rst_n || frame_start;

  // Frame constants are copied here, so that no path starts at the far end
  // of the spine. The copy lags the active set by one cycle, which is still
  // before the first field beat of a frame can reach the records.
  always_ff @(posedge core_clk) begin
    flow               <= mode;
    frame_width        <= width;
    frame_height       <= height;
    last_word          <= width[10:3] - 8'd1;
    last_column        <= width - 11'd1;
    second_last_column <= width - 11'd2;
    last_row           <= height - 11'd1;
    column_offset      <= mode ? 4'd5 : 4'd11;
  end

  // pixel records

  // Records hold the hypotheses from the field input until issue. Entry 0 is
  // the pending pixel. Four cover the pixels that the read pipeline holds.
  logic [95:0] record [4];
  logic signed [3:0] record_shift [4];
  logic signed [3:0] field_shift;
  logic signed [9:0] field_rows;
  logic [2:0]  records;
  logic [2:0]  planned;
  logic        record_push;
  logic        plan_load;

  assign record_push = field_valid && records != 3'd4 && !frame_start;
  assign field_pop   = record_push;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      records <= '0;
      planned <= '0;
    end else begin
      records <= records + 3'(record_push) - 3'(issue);
      planned <= planned + 3'(plan_load) - 3'(issue);
    end
  end

  // flow row offset r = clamp(t3 >>> 6, -3, 2), kept with the record
  assign field_rows = field_hyp[63:54];

  always_comb begin
    if (!flow) begin
      field_shift = 4'sd0;
    end else if (field_rows < -10'sd3) begin
      field_shift = -4'sd3;
    end else if (field_rows > 10'sd2) begin
      field_shift = 4'sd2;
    end else begin
      field_shift = field_rows[3:0];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (issue) begin
        if (record_push && 3'(i) == records - 3'd1) begin
          record[i]       <= field_hyp;
          record_shift[i] <= field_shift;
        end else if (i < 3) begin
          record[i]       <= record[i + 1];
          record_shift[i] <= record_shift[i + 1];
        end
      end else if (record_push && 3'(i) == records) begin
        record[i]       <= field_hyp;
        record_shift[i] <= field_shift;
      end
    end
  end

  assign px_hyp = record[0];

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

  // planner, stage A

  logic [10:0]        plan_x;
  logic [10:0]        plan_y;
  logic [11:0]        plan_need;
  logic               plan_resident;
  logic signed [15:0] anchor_t0;
  logic signed [15:0] anchor_t2;
  logic signed [3:0]  row_shift;
  logic signed [3:0]  last_shift;

  logic               a_valid;
  logic [2:0]         a_beat;
  logic signed [24:0] a_sum;
  logic signed [24:0] a_step;
  logic signed [12:0] a_column;
  logic signed [12:0] a_row;
  logic [3:0]         a_relative;
  logic               a_row_end;
  logic               a_gap;
  logic               a_emit;
  logic               b_take;

  // target rows up to min(y + 7, H - 1) must be in the buffer
  assign plan_need     = {1'b0, plan_y} + 12'd8 < {1'b0, frame_height} ? {1'b0, plan_y} + 12'd8 : {1'b0, frame_height};
  assign plan_resident = {1'b0, tgt_rows_ready} >= plan_need;
  assign anchor_t0     = record[planned[1:0]][15:0];
  assign anchor_t2     = record[planned[1:0]][47:32];
  assign row_shift     = record_shift[planned[1:0]];

  assign a_emit    = a_valid && b_take;
  assign plan_load = (!a_valid || (a_emit && a_beat == 3'd4)) && planned < records && plan_resident;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      a_valid    <= 1'b0;
      plan_x     <= '0;
      plan_y     <= '0;
      last_shift <= '0;
    end else if (plan_load) begin
      a_valid    <= 1'b1;
      last_shift <= row_shift;
      if (plan_x == last_column) begin
        plan_x <= '0;
        plan_y <= plan_y + 11'd1;
      end else begin
        plan_x <= plan_x + 11'd1;
      end
    end else if (a_emit && a_beat == 3'd4) begin
      a_valid <= 1'b0;
    end
  end

  // Beat b needs (t0 << 8) + t2 (2b - 4), kept as a running sum.
  always_ff @(posedge core_clk) begin
    if (plan_load) begin
      a_beat     <= '0;
      a_sum      <= (25'(anchor_t0) <<< 8) - (25'(anchor_t2) <<< 2);
      a_step     <= 25'(anchor_t2) <<< 1;
      a_column   <= $signed({2'b00, plan_x}) - $signed({9'd0, column_offset});
      a_row      <= $signed({2'b00, plan_y}) - 13'sd4 + 13'(row_shift);
      a_relative <= 4'(row_shift - 4'sd4);
      a_row_end  <= plan_x == last_column;
      a_gap      <= last_shift == -4'sd3 && row_shift == 4'sd2;
    end else if (a_emit) begin
      a_beat     <= a_beat + 3'd1;
      a_sum      <= a_sum + a_step;
      a_row      <= a_row + 13'sd2;
      a_relative <= a_relative + 4'd2;
    end
  end

  // stage B

  logic               b_valid;
  logic signed [12:0] b_start;
  logic [10:0]        b_column;
  logic [3:0]         b_relative;
  logic [3:0]         b_line0;
  logic [3:0]         b_line1;
  logic [2:0]         b_beat;
  logic               b_row_end;
  logic               b_gap;
  logic               n_take;
  logic signed [10:0] origin;
  logic signed [12:0] next_row;

  assign b_take   = !b_valid || n_take;
  assign origin   = a_sum[24:14];
  assign next_row = a_row + 13'sd1;

  function automatic logic [3:0] clamped_line(input logic signed [12:0] row, input logic [10:0] last);
    if (row < 13'sd0) begin
      return 4'd0;
    end else if (row > $signed({2'b00, last})) begin
      return last[3:0];
    end else begin
      return row[3:0];
    end
  endfunction

  always_ff @(posedge core_clk) begin
    if (clear) begin
      b_valid <= 1'b0;
    end else if (b_take) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (a_emit) begin
      b_start    <= a_column + 13'(origin);
      b_column   <= origin - 11'(column_offset);
      b_relative <= a_relative;
      b_line0    <= clamped_line(a_row, last_row);
      b_line1    <= clamped_line(next_row, last_row);
      b_beat     <= a_beat;
      b_row_end  <= a_row_end;
      b_gap      <= a_gap && a_beat == 3'd0;
    end
  end

  // stage N

  logic               n_valid;
  logic               n_gap;
  logic               gap_step;
  beat_t              n_beat;
  beat_t              n_next;
  logic               admit;
  logic signed [9:0]  first_word;
  logic signed [13:0] right_distance;

  assign n_take         = !n_valid || admit;
  assign first_word     = b_start[12:3];
  assign right_distance = $signed({3'b000, frame_width}) - 14'(b_start);

  // Word k is read from clamp(first_word + k, 0, last_word). A word before the
  // line reads word 0 and one after it reads the last word, so a clamped pixel
  // is always the first pixel of the first word or the last of the last word.
  always_comb begin
    n_next = '0;
    n_next.line0 = b_line0;
    n_next.line1 = b_line1;
    for (int k = 0; k < 4; k++) begin
      logic signed [10:0] word;
      word = 11'(first_word) + 11'(k);
      if (word < 11'sd0) begin
        n_next.address[8*k +: 8] = 8'd0;
      end else if (word > $signed({3'b000, last_word})) begin
        n_next.address[8*k +: 8] = last_word;
      end else begin
        n_next.address[8*k +: 8] = word[7:0];
      end
    end
    n_next.build.beat   = b_beat;
    n_next.build.column = b_column;
    n_next.build.row    = b_relative;
    n_next.build.shift  = b_start[2:0];
    if (b_start >= 13'sd0) begin
      n_next.build.left = 5'd0;
    end else if (b_start <= -13'sd24) begin
      n_next.build.left = 5'd24;
    end else begin
      n_next.build.left = 5'(-b_start);
    end
    if (right_distance <= 14'sd0) begin
      n_next.build.right = 5'd0;
    end else if (right_distance >= 14'sd24) begin
      n_next.build.right = 5'd24;
    end else begin
      n_next.build.right = right_distance[4:0];
    end
    n_next.build.row_end = b_row_end;
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      n_valid <= 1'b0;
    end else if (n_take) begin
      n_valid <= b_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (n_take && b_valid) begin
      n_beat <= n_next;
      n_gap  <= b_gap;
    end else if (gap_step) begin
      n_gap <= 1'b0;
    end
  end

  // read steps, stage P

  // Channel use, stereo: 3 reads word 0 of position 0, 0 to 2 read words 1 to
  // 3 of positions 1 to 3. Flow: 0 to 2 read the first row's word k of
  // position k, and 3 to 5 the second row's.
  localparam int CHANNELS = 6;

  beat_t             position [4];
  logic [3:0]        position_valid;
  beat_t             position_next [4];
  logic [3:0]        position_valid_next;
  logic              step_end;
  logic              advance;
  logic [CHANNELS-1:0] channel_valid;
  logic [3:0]          channel_line [CHANNELS];
  logic [7:0]          channel_address [CHANNELS];
  logic [CHANNELS-1:0] channel_issue;
  logic [CHANNELS-1:0] pending;
  logic [CHANNELS-1:0] candidate;
  logic [CHANNELS-1:0] blocked;
  logic [CHANNELS-1:0] clash [CHANNELS];
  logic [CHANNELS-1:0] clash_next [CHANNELS];
  logic [CHANNELS-1:0] next_valid;
  logic [3:0]          next_line [CHANNELS];
  logic [7:0]          next_address [CHANNELS];

  function automatic void map_channels(
    input  logic                two_rows,
    input  beat_t               beats [4],
    input  logic [3:0]          valid,
    output logic [CHANNELS-1:0] channel_on,
    output logic [3:0]          line [CHANNELS],
    output logic [7:0]          address [CHANNELS]
  );
    for (int c = 0; c < CHANNELS; c++) begin
      int p;
      int k;
      if (two_rows) begin
        p = c % 3;
        k = c % 3;
      end else begin
        p = c < 3 ? c + 1 : 0;
        k = p;
      end
      channel_on[c] = valid[p] && (two_rows || c < 4);
      line[c]       = two_rows && c >= 3 ? beats[p].line1 : beats[p].line0;
      address[c]    = beats[p].address[8*k +: 8];
    end
  endfunction

  // clash[j][i]: a lower channel i reads another word of the same line
  function automatic void find_clashes(
    input  logic [CHANNELS-1:0] channel_on,
    input  logic [3:0]          line [CHANNELS],
    input  logic [7:0]          address [CHANNELS],
    output logic [CHANNELS-1:0] clashes [CHANNELS]
  );
    for (int j = 0; j < CHANNELS; j++) begin
      for (int i = 0; i < CHANNELS; i++) begin
        clashes[j][i] = i < j && channel_on[i] && line[i] == line[j] && address[i] != address[j];
      end
    end
  endfunction

  // When the flow row offset jumps from -3 to 2, the new pixel's first two
  // beats read rows of the previous pixel's last two. One empty step in
  // between keeps them out of the same step, which costs less than the clash.
  assign gap_step = step_end && advance && n_valid && n_gap && position_valid[0];
  assign admit    = step_end && advance && n_valid && !gap_step;

  always_comb begin
    map_channels(flow, position, position_valid, channel_valid, channel_line, channel_address);
  end

  // Two reads of one line at different words cannot share the macro, so a
  // channel waits while a lower one that clashes with it is still pending.
  // This happens near the top and bottom edges, where rows clamp to one line,
  // and in flow after a jump of five in the row offset between two pixels.
  always_comb begin
    candidate = channel_valid & pending;
    for (int j = 0; j < CHANNELS; j++) begin
      blocked[j] = |(candidate & clash[j]);
    end
    channel_issue = candidate & ~blocked;
    step_end      = !(|(candidate & blocked));
  end

  always_comb begin
    if (step_end && advance) begin
      position_next[0]       = n_beat;
      position_next[1]       = position[0];
      position_next[2]       = position[1];
      position_next[3]       = position[2];
      position_valid_next    = {position_valid[2:0], n_valid && !gap_step};
    end else begin
      position_next          = position;
      position_valid_next    = position_valid;
    end
    map_channels(flow, position_next, position_valid_next, next_valid, next_line, next_address);
    find_clashes(next_valid, next_line, next_address, clash_next);
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      position_valid <= '0;
      pending        <= '1;
    end else begin
      position_valid <= position_valid_next;
      if (advance) begin
        pending <= step_end ? '1 : candidate & blocked;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    position <= position_next;
    clash    <= clash_next;
  end

  // stages I, S and C

  logic [15:0]         i_enable;
  logic [7:0]          i_address [16];
  logic [CHANNELS-1:0] i_issued;
  logic [3:0]          i_line [CHANNELS];
  logic                i_token;
  logic                i_build;
  build_t              i_info;
  logic [CHANNELS-1:0] s_issued;
  logic [3:0]          s_line [CHANNELS];
  logic                s_token;
  logic                s_build;
  build_t              s_info;
  logic                c_token;
  logic                c_build;
  build_t              c_info;
  logic                can_push;
  build_t              last_build;

  assign last_build = flow ? position[2].build : position[3].build;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      i_enable <= '0;
      i_issued <= '0;
      i_token  <= 1'b0;
      i_build  <= 1'b0;
      s_issued <= '0;
      s_token  <= 1'b0;
      s_build  <= 1'b0;
      c_token  <= 1'b0;
      c_build  <= 1'b0;
    end else if (advance) begin
      for (int line = 0; line < 16; line++) begin
        i_enable[line] <= 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (channel_issue[c] && channel_line[c] == 4'(line)) begin
            i_enable[line] <= 1'b1;
          end
        end
      end
      i_issued <= channel_issue;
      i_token  <= step_end;
      i_build  <= step_end && (flow ? position_valid[2] : position_valid[3]);
      s_issued <= i_issued;
      s_token  <= i_token;
      s_build  <= i_build;
      c_token  <= s_token;
      c_build  <= s_build;
    end
  end

  // Channels that issue together on one line share the word, so an OR of
  // their addresses is the address.
  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int line = 0; line < 16; line++) begin
        logic [7:0] address;
        address = '0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (channel_issue[c] && channel_line[c] == 4'(line)) begin
            address = address | channel_address[c];
          end
        end
        i_address[line] <= address;
      end
      i_line   <= channel_line;
      i_info   <= last_build;
      s_line   <= i_line;
      s_info   <= i_info;
      c_info   <= s_info;
    end
  end

  // The pipeline stalls as a whole when the beat FIFO is full. The SRAMs keep
  // their read data while no read is issued, so stage S captures it later.
  assign can_push = fifo_count != 3'd6 || win_valid;
  assign advance  = !(c_build && !can_push);

  always_comb begin
    tgt_read_enable = advance ? i_enable : '0;
    for (int line = 0; line < 16; line++) begin
      tgt_read_address[8*line +: 8] = i_address[line];
    end
  end

  // registered read data, one word per channel
  logic [63:0] word [CHANNELS];

  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (s_issued[c]) begin
          word[c] <= tgt_read_data[64*s_line[c] +: 64];
        end
      end
    end
  end

  // Words wait here until their beat's last word is in. Stereo takes word 0
  // from channel 3 after three steps, word 1 from channel 0 after two, word 2
  // from channel 1 after one and word 3 from channel 2. Flow takes channels
  // 0 and 3 after two steps and 1 and 4 after one.
  logic [63:0] delay0 [2];
  logic [63:0] delay1;
  logic [63:0] delay3 [3];
  logic [63:0] delay4;

  always_ff @(posedge core_clk) begin
    if (advance && c_token) begin
      delay0[0] <= word[0];
      delay0[1] <= delay0[0];
      delay1    <= word[1];
      delay3[0] <= word[3];
      delay3[1] <= delay3[0];
      delay3[2] <= delay3[1];
      delay4    <= word[4];
    end
  end

  // beat forming

  logic [255:0] stereo_words;
  logic [151:0] first_half;
  logic [151:0] second_half;
  logic [7:0]   left_value [2];
  logic [7:0]   right_value [2];
  logic [191:0] formed;

  // One shifter serves both forms. Each half of the beat takes 12 pixels from
  // a run of 19: stereo pixels 0 to 18 and 12 to 30, or pixels 0 to 18 of
  // each flow row. The flow rows are words 0 to 2 of channels 0 to 2 and of
  // channels 3 to 5.
  assign stereo_words   = {word[2], delay1, delay0[1], delay3[2]};
  assign first_half     = flow ? {word[2][23:0], delay1, delay0[1]} : stereo_words[151:0];
  assign second_half    = flow ? {word[5][23:0], delay4, delay3[1]} : stereo_words[247:96];
  assign left_value[0]  = flow ? delay0[1][7:0] : stereo_words[7:0];
  assign left_value[1]  = flow ? delay3[1][7:0] : stereo_words[7:0];
  assign right_value[0] = stereo_words[255:248];
  assign right_value[1] = flow ? word[5][63:56] : stereo_words[255:248];

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      logic [4:0] place;
      logic [4:0] column;
      place  = 5'(i % 12) + 5'(c_info.shift);
      column = flow ? 5'(i % 12) : 5'(i);
      if (column < c_info.left) begin
        formed[8*i +: 8] = left_value[i / 12];
      end else if (column >= c_info.right) begin
        formed[8*i +: 8] = right_value[i / 12];
      end else if (i < 12) begin
        formed[8*i +: 8] = first_half[8*place +: 8];
      end else begin
        formed[8*i +: 8] = second_half[8*place +: 8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      tgt_rows_done <= '0;
    end else if (advance && c_build && c_info.beat == 3'd4 && c_info.row_end) begin
      tgt_rows_done <= tgt_rows_done + 11'd1;
    end
  end

  // beat FIFO, output

  typedef struct packed {
    logic [191:0] data;
    logic [10:0]  column;
    logic [3:0]   row;
  } entry_t;

  entry_t     fifo [6];
  logic [2:0] fifo_count_next;
  logic [2:0] remaining;
  logic [2:0] remaining_next;
  logic       push;
  entry_t     pushed;

  assign push            = advance && c_build;
  assign pushed          = '{data: formed, column: c_info.column, row: c_info.row};
  assign fifo_count_next = fifo_count + 3'(push) - 3'(win_valid);
  assign remaining_next  = issue ? 3'd5 : remaining - 3'(win_valid);

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 6; i++) begin
      if (win_valid) begin
        if (push && 3'(i) == fifo_count - 3'd1) begin
          fifo[i] <= pushed;
        end else if (i < 5) begin
          fifo[i] <= fifo[i + 1];
        end
      end else if (push && 3'(i) == fifo_count) begin
        fifo[i] <= pushed;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      fifo_count <= '0;
      remaining  <= '0;
      win_valid  <= 1'b0;
      win_beat   <= '0;
      px_valid   <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      remaining  <= remaining_next;
      win_valid  <= issue || (win_valid && remaining > 3'd1);
      if (issue) begin
        win_beat <= '0;
      end else if (win_valid) begin
        win_beat <= win_beat + 3'd1;
      end
      // The next pixel is ready once its five beats sit behind the last beat
      // still to show. ref_ready lags a cycle, which is harmless because it
      // falls only with an issue, and then the beats are not ready either.
      px_valid   <= fifo_count_next - remaining_next >= 3'd5 && remaining_next <= 3'd1 && ref_ready;
    end
  end

  assign win_data = fifo[0].data;
  assign win_col  = fifo[0].column;
  assign win_row  = fifo[0].row;

endmodule
