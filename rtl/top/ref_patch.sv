// Each of the five patch rows keeps a 9-pixel window (columns x-4 to x+4)
// that slides one column per pixel, fed from a word register that is read
// again from the line SRAM once its last pixel has gone in, so one read per
// 8 pixels. A pixel's beats are formed from its window 2 to 6 cycles after
// the issue cycle and sent a cycle later with their weights, so the window
// slides on once the fifth beat has been formed.
// The five rows sit in slots by line pair, row r in slot (r mod 10) div 2. A
// slot then loads from one of its two lines unless its row is clamped, and
// each beat finds its slot from the rotation of the row.
module ref_patch (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [10:0]  width,
  input  logic [10:0]  height,
  input  logic [383:0] weights,
  input  logic         frame_start,

  input  logic [10:0]  ref_rows_ready,
  output logic [10:0]  ref_rows_done,
  output logic [9:0]   ref_read_enable,
  output logic [7:0]   ref_read_address,
  input  logic [639:0] ref_read_data,

  input  logic         issue,
  output logic         ref_ready,

  output logic         ref_valid,
  output logic [2:0]   ref_beat,
  output logic [39:0]  ref_data,
  output logic [29:0]  ref_weight
);

  logic        running;
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic [7:0]  last_word;
  logic [10:0] last_column;
  logic [10:0] second_last_column;
  logic [10:0] last_row;

  // frame constants, a cycle behind the active set
  always_ff @(posedge core_clk) begin
    frame_width        <= width;
    frame_height       <= height;
    last_word          <= width[10:3] - 8'd1;
    last_column        <= width - 11'd1;
    second_last_column <= width - 11'd2;
    last_row           <= height - 11'd1;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (frame_start) begin
      running <= 1'b1;
    end
  end

  // fetch

  logic [10:0] fetch_row;
  logic [7:0]  fetch_word;
  logic        fetch_done;
  logic [3:0]  fetch_line [5];
  logic [11:0] fetch_need;
  logic        fetch_go;
  logic        fetch_row_end;
  logic        word_full;
  logic        in_flight;
  logic        read_valid;
  logic        read_row_end;
  logic [3:0]  read_line [5];
  logic        capture;
  logic        read_wait;
  logic        wait_row_end;
  logic [3:0]  wait_bottom;
  logic        wait_parity;
  logic [4:0]  wait_natural;
  logic [4:0]  wait_top;
  logic        capture_row_end;
  logic [9:0]  capture_bottom;
  logic signed [12:0] next_row [5];
  logic [2:0]  fetch_rotation;
  logic [3:0]  slot_line [5];
  logic [4:0]  fetch_natural;
  logic [4:0]  fetch_top;
  logic        read_parity;
  logic [4:0]  read_natural;
  logic [4:0]  read_top;
  logic        capture_parity;
  logic [4:0]  capture_natural;
  logic [4:0]  capture_top;

  // slot of patch row b for a rotation
  function automatic logic [2:0] slot_of(input logic [2:0] rotation, input logic [2:0] row);
    logic [3:0] sum;
    sum = {1'b0, rotation} + {1'b0, row};
    return sum >= 4'd5 ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  // The count of written rows comes from the stream logic at the west end
  // of the spine, so it is registered here and is a cycle old, which never
  // claims a row too early. It clears with the frame start, as the count
  // does a cycle later, so the last frame's count is never seen.
  logic [10:0] rows_seen;

  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_start) begin
      rows_seen <= '0;
    end else begin
      rows_seen <= ref_rows_ready;
    end
  end

  // rows up to min(row + 4, H - 1) must be in the buffer
  assign fetch_need    = {1'b0, fetch_row} + 12'd5 < {1'b0, frame_height} ? {1'b0, fetch_row} + 12'd5 : {1'b0, frame_height};
  assign fetch_row_end = fetch_word == last_word;
  assign in_flight     = read_valid || read_wait || capture;
  assign fetch_go      = running && !fetch_done && {1'b0, rows_seen} >= fetch_need
                         && !word_full && !in_flight;

  // unclamped rows of the patch for fetch_row + 1
  always_comb begin
    for (int b = 0; b < 5; b++) begin
      next_row[b] = $signed({2'b0, fetch_row}) + 13'(2 * b - 3);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_start) begin
      fetch_row  <= '0;
      fetch_word <= '0;
      fetch_done <= 1'b0;
      // rows -4, -2, 0, 2 and 4 clamp to rows 0, 0, 0, 2 and 4
      fetch_line     <= '{4'd0, 4'd0, 4'd0, 4'd2, 4'd4};
      fetch_rotation <= 3'd3;
    end else if (fetch_go) begin
      if (fetch_row_end) begin
        fetch_word <= '0;
        fetch_row  <= fetch_row + 11'd1;
        if (fetch_row[0]) begin
          fetch_rotation <= slot_of(fetch_rotation, 3'd1);
        end
        if (fetch_row == last_row) begin
          fetch_done <= 1'b1;
        end
        // A patch row moves to the next line unless the new row is clamped.
        for (int b = 0; b < 5; b++) begin
          if (next_row[b] >= 13'sd1 && next_row[b] < $signed({2'b0, frame_height})) begin
            fetch_line[b] <= fetch_line[b] == 4'd9 ? 4'd0 : fetch_line[b] + 4'd1;
          end
        end
      end else begin
        fetch_word <= fetch_word + 8'd1;
      end
    end
  end

  // Slot k holds line 2k or 2k+1 by the parity of the row. A row clamped at
  // the top reads line 0 (slots 3 and 4 only), and one clamped at the bottom
  // the line of row H - 1, which patch row 4 then also reads.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      slot_line[k] = fetch_line[0];
      for (int b = 1; b < 5; b++) begin
        if (slot_of(fetch_rotation, 3'(b)) == 3'(k)) begin
          slot_line[k] = fetch_line[b];
        end
      end
      fetch_natural[k] = slot_line[k] == 4'(2 * k) + {3'd0, fetch_row[0]};
      fetch_top[k]     = slot_line[k] == 4'd0;
    end
  end

  // read, then capture a cycle later
  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_start) begin
      read_valid <= 1'b0;
      read_wait  <= 1'b0;
      capture    <= 1'b0;
    end else begin
      read_valid <= fetch_go;
      read_wait  <= read_valid;
      capture    <= read_wait;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch_go) begin
      ref_read_address <= fetch_word;
      read_row_end     <= fetch_row_end;
      read_line        <= fetch_line;
      read_parity      <= fetch_row[0];
      read_natural     <= fetch_natural;
      read_top         <= fetch_top;
    end
    wait_row_end    <= read_row_end;
    wait_bottom     <= read_line[4];
    wait_parity     <= read_parity;
    wait_natural    <= read_natural;
    wait_top        <= read_top;
    capture_row_end <= wait_row_end;
    for (int line = 0; line < 10; line++) begin
      capture_bottom[line] <= wait_bottom == 4'(line);
    end
    capture_parity  <= wait_parity;
    capture_natural <= wait_natural;
    capture_top     <= wait_top;
  end

  always_comb begin
    ref_read_enable = '0;
    for (int b = 0; b < 5; b++) begin
      ref_read_enable[read_line[b]] = read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_start) begin
      ref_rows_done <= '0;
    end else if (capture && capture_row_end) begin
      ref_rows_done <= ref_rows_done + 11'd1;
    end
  end

  // window

  logic [63:0] row_word [5];
  logic [7:0]  window [5][9];
  logic [10:0] window_x;
  logic [10:0] window_y;
  logic        loaded;
  logic        last_pixel;
  logic [2:0]  head;
  logic        row_start;
  logic        column_inside;
  logic        data_ok;
  logic        more;
  logic        window_free;
  logic        slide;
  logic        pop;
  logic        window_issued;
  logic        next_issued;
  logic [2:0]  window_age;
  logic [2:0]  next_age;
  logic [2:0]  window_rotation;

  assign row_start     = !loaded || window_x == last_column;
  assign column_inside = {1'b0, window_x} + 12'd5 < {1'b0, frame_width};
  assign data_ok       = !(row_start || column_inside) || word_full;
  assign more          = running && !(loaded && last_pixel);
  assign window_free   = !loaded || (window_issued && window_age >= 3'd5);
  assign slide         = window_free && data_ok && more;
  assign pop           = slide && !row_start && column_inside && head == 3'd7;

  // word register, refilled after its pixel 7 has gone in
  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_start) begin
      word_full <= 1'b0;
    end else if (capture) begin
      word_full <= 1'b1;
    end else if (pop) begin
      word_full <= 1'b0;
    end
  end

  logic word_clk;

  pme_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  logic [63:0] bottom_word;

  // The bottom row's line comes decoded from the cycle before, so that the
  // select of the 64-bit word is one gate deep. Only one bit is set.
  always_comb begin
    bottom_word = '0;
    for (int line = 0; line < 10; line++) begin
      bottom_word = bottom_word | (ref_read_data[64*line +: 64] & {64{capture_bottom[line]}});
    end
  end

  always_ff @(posedge word_clk) begin
    for (int k = 0; k < 5; k++) begin
      if (capture_natural[k]) begin
        row_word[k] <= ref_read_data[64*(2*k + int'(capture_parity)) +: 64];
      end else if (k >= 3 && capture_top[k]) begin
        row_word[k] <= ref_read_data[63:0];
      end else begin
        row_word[k] <= bottom_word;
      end
    end
  end

  // window slide
  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_start) begin
      loaded <= 1'b0;
    end else if (slide) begin
      loaded <= 1'b1;
    end
  end

  logic window_clk;

  pme_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (slide),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (row_start) begin
      window_x   <= '0;
      window_y   <= loaded ? window_y + 11'd1 : 11'd0;
      last_pixel <= 1'b0;
      head       <= 3'd5;
      if (!loaded) begin
        window_rotation <= 3'd3;
      end else if (window_y[0]) begin
        window_rotation <= slot_of(window_rotation, 3'd1);
      end
      for (int k = 0; k < 5; k++) begin
        for (int i = 0; i < 9; i++) begin
          window[k][i] <= row_word[k][8*(i < 4 ? 0 : i - 4) +: 8];
        end
      end
    end else begin
      window_x   <= window_x + 11'd1;
      last_pixel <= window_x == second_last_column && window_y == last_row;
      if (column_inside) begin
        head <= head + 3'd1;
      end
      for (int k = 0; k < 5; k++) begin
        for (int i = 0; i < 8; i++) begin
          window[k][i] <= window[k][i + 1];
        end
        // past the right edge the last column repeats
        if (column_inside) begin
          window[k][8] <= row_word[k][8*head +: 8];
        end
      end
    end
  end

  // issue tracking
  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_start) begin
      window_issued <= 1'b0;
      next_issued   <= 1'b0;
      window_age    <= '0;
      next_age      <= '0;
    end else if (slide) begin
      // The next pixel issues at least five cycles after this one, so its age
      // is zero here and its first beat is still formed from the new window.
      window_issued <= next_issued || issue;
      window_age    <= next_issued ? next_age + 3'd1 : 3'd0;
      next_issued   <= 1'b0;
    end else begin
      if (issue && window_issued) begin
        next_issued <= 1'b1;
        next_age    <= '0;
      end else if (next_age != 3'd7) begin
        next_age <= next_age + 3'd1;
      end

      if (issue && !window_issued) begin
        window_issued <= 1'b1;
        window_age    <= '0;
      end else if (window_age != 3'd7) begin
        window_age <= window_age + 3'd1;
      end
    end
  end

  // A word in read_wait or capture is in the word register before the slide
  // that the earliest issue needs. One still in read_valid would be a cycle
  // late, so it does not count.
  assign ref_ready = running && ((loaded && !window_issued)
                                 || (window_issued && !next_issued && (data_ok || read_wait || capture) && more));

  // beat forming
  // A beat is formed a cycle ahead of its output register, so that the weight
  // lookup has a cycle of its own.

  logic       form_due;
  logic [2:0] form_beat;
  logic [2:0] form_slot;
  logic [2:0] centre_slot;
  logic [7:0] centre;
  logic [7:0] sample [5];
  logic [8:0] difference [5];
  logic [7:0] magnitude [5];

  assign form_due    = window_issued && window_age >= 3'd1 && window_age <= 3'd5;
  assign form_beat   = window_age - 3'd1;
  assign form_slot   = slot_of(window_rotation, form_beat);
  assign centre_slot = slot_of(window_rotation, 3'd2);

  always_comb begin
    centre = window[0][4];
    for (int k = 1; k < 5; k++) begin
      if (centre_slot == 3'(k)) begin
        centre = window[k][4];
      end
    end
    for (int j = 0; j < 5; j++) begin
      sample[j] = window[0][2*j];
      for (int k = 1; k < 5; k++) begin
        if (form_slot == 3'(k)) begin
          sample[j] = window[k][2*j];
        end
      end
      difference[j] = {1'b0, sample[j]} - {1'b0, centre};
      magnitude[j]  = difference[j][8] ? 8'(-difference[j]) : difference[j][7:0];
    end
  end

  logic       formed;
  logic [2:0] formed_beat;
  logic [7:0] formed_sample [5];
  logic [5:0] formed_index [5];

  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_start) begin
      formed <= 1'b0;
    end else begin
      formed <= form_due;
    end
  end

  logic form_clk;

  pme_clock_gate u_form_gate (
    .clk         (core_clk),
    .enable      (form_due),
    .test_enable (scan_en),
    .gated_clk   (form_clk)
  );

  always_ff @(posedge form_clk) begin
    formed_beat <= form_beat;
    for (int j = 0; j < 5; j++) begin
      formed_sample[j] <= sample[j];
      formed_index[j]  <= magnitude[j][7:2];
    end
  end

  // beat output
  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_start) begin
      ref_valid <= 1'b0;
    end else begin
      ref_valid <= formed;
    end
  end

  logic beat_clk;

  pme_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (formed),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    ref_beat <= formed_beat;
    for (int j = 0; j < 5; j++) begin
      ref_data[8*j +: 8]   <= formed_sample[j];
      ref_weight[6*j +: 6] <= weights[6*formed_index[j] +: 6];
    end
  end

endmodule
