// differs: read_wait
// lemma engine: smtbmc yices
// The mutant keeps read_valid in read_wait across a clear. After a reset
// cycle that is harmless, because the reset lasts a second cycle, and at a
// frame start no read may be in flight, which the lemma claims.
`ifdef LEMMA
// The lemma holds because a frame starts only before the first frame, when
// nothing runs, or once the last pixel has issued. Pixels issue at the window
// or at most two ahead of it, so the window is then on one of the last two
// pixels, and the fetch is never more than one word ahead of the words that
// the window has taken: it has fetched the last word, and that word is no
// longer in flight. The invariants below say this in every cycle.
logic [11:0] lemma_width;
logic [11:0] lemma_height;
logic [11:0] lemma_words;
logic        lemma_ahead_word;
logic [11:0] lemma_taken;
logic [11:0] lemma_fetched;
logic [1:0]  lemma_ahead;
logic [11:0] lemma_sum;
logic [11:0] lemma_issue_x;
logic [11:0] lemma_issue_y;

always_comb begin
  lemma_width      = {1'b0, u_original.frame_width};
  lemma_height     = {1'b0, u_original.frame_height};
  lemma_words      = {4'd0, u_original.frame_width[10:3]};
  // the one word that the fetch may be ahead of the window by
  lemma_ahead_word = u_original.word_full || u_original.read_valid || u_original.read_wait
                     || u_original.capture;
  // words of the window's row taken from the word register (popped)
  lemma_taken      = ({1'b0, u_original.window_x} + 12'd5) >> 3;
  lemma_fetched    = lemma_taken + 12'(lemma_ahead_word);
  // pixels issued past the window
  lemma_ahead      = 2'(u_original.window_issued) + 2'(u_original.next_issued);
  // the next pixel to issue, from the window's position
  lemma_sum        = {1'b0, u_original.window_x} + 12'(lemma_ahead);
  if (lemma_sum < lemma_width) begin
    lemma_issue_x = lemma_sum;
    lemma_issue_y = {1'b0, u_original.window_y};
  end else begin
    lemma_issue_x = lemma_sum - lemma_width;
    lemma_issue_y = {1'b0, u_original.window_y} + 12'd1;
  end
end

always @(posedge core_clk) begin
  // the lemma
  if (frame_start) begin
    assert (!u_original.read_valid);
  end

  assert (3'(u_original.word_full) + 3'(u_original.read_valid) + 3'(u_original.read_wait) + 3'(u_original.capture)
          <= 3'd1);
  assert (!u_original.next_issued || u_original.window_issued);
  assert (!u_original.window_issued || u_original.loaded);
  assert (!u_env.in_frame || u_original.running);
  if (!u_original.running) begin
    // after a reset, until the first frame start
    assert (!lemma_ahead_word && !u_original.loaded && !u_original.window_issued);
    assert (u_original.fetch_row == 11'd0 && u_original.fetch_word == 8'd0 && !u_original.fetch_done);
  end else begin
    // frame constants, from the width and height of a cycle before
    assert (u_env.settled_1 == !u_env.frame_start_1);
    assert (u_original.frame_width == u_env.width_1 && u_original.frame_height == u_env.height_1);
    assert (u_original.frame_width[2:0] == 3'd0 && u_original.frame_width >= 11'd16
            && u_original.frame_width <= 11'd1920 && u_original.frame_height >= 11'd16);
    assert (u_original.last_word == u_original.frame_width[10:3] - 8'd1);
    assert (u_original.last_column == u_original.frame_width - 11'd1);
    assert (u_original.second_last_column == u_original.frame_width - 11'd2);
    assert (u_original.last_row == u_original.frame_height - 11'd1);
    if (u_env.frame_start_1) begin
      // the cycle after a frame start
      assert (u_env.in_frame && u_env.issue_x == 11'd0 && u_env.issue_y == 11'd0);
      assert (u_original.rows_seen == 11'd0);
      assert (!lemma_ahead_word && !u_original.loaded && !u_original.window_issued);
      assert (u_original.fetch_row == 11'd0 && u_original.fetch_word == 8'd0 && !u_original.fetch_done);
    end else begin
      assert (width == u_original.frame_width && height == u_original.frame_height);
      // the next pixel to issue is in the frame until the last has issued
      if (u_env.in_frame) begin
        assert ({1'b0, u_env.issue_x} < lemma_width && {1'b0, u_env.issue_y} < lemma_height);
      end else begin
        assert (u_env.issue_x == 11'd0 && u_env.issue_y == u_original.frame_height);
      end
      // an issue finds the window loaded, with no pixel issued past it
      if (u_env.ref_ready_1) begin
        assert (u_original.loaded);
      end
      if (u_env.ref_ready_1 && !u_env.issues[0]) begin
        assert (!u_original.next_issued);
      end
      assert (u_original.fetch_done == (u_original.fetch_row == u_original.frame_height));
      if (u_original.fetch_done) begin
        assert (u_original.fetch_word == 8'd0);
      end
      if (u_original.loaded) begin
        assert (u_original.window_x < u_original.frame_width && u_original.window_y < u_original.frame_height);
        assert (u_original.last_pixel == (u_original.window_x == u_original.frame_width - 11'd1
                                          && u_original.window_y == u_original.frame_height - 11'd1));
        assert (u_original.head == ({1'b0, u_original.window_x} + 12'd5 <= lemma_width
                                    ? 3'(u_original.window_x + 11'd5) : 3'd0));
        assert ({1'b0, u_env.issue_x} == lemma_issue_x && {1'b0, u_env.issue_y} == lemma_issue_y);
        if (lemma_fetched < lemma_words) begin
          assert ({1'b0, u_original.fetch_row} == {1'b0, u_original.window_y}
                  && {4'd0, u_original.fetch_word} == lemma_fetched);
        end else begin
          assert ({1'b0, u_original.fetch_row} == {1'b0, u_original.window_y} + 12'd1
                  && {4'd0, u_original.fetch_word} == lemma_fetched - lemma_words);
        end
      end else begin
        assert (u_env.issue_x == 11'd0 && u_env.issue_y == 11'd0 && !u_original.window_issued);
        assert (u_original.fetch_row == 11'd0 && {4'd0, u_original.fetch_word} == 12'(lemma_ahead_word));
      end
    end
  end
end
`else
// The lemma, proved above. The copies' read_wait may differ only in a cycle
// after a reset cycle, and a reset cycle clears read_valid and running, so
// that nothing reads read_wait then and the mutant's is clear again after
// the second reset cycle.
always @(posedge core_clk) begin
  if (frame_start) begin
    assume (!u_original.read_valid);
  end
  if (u_env.live) begin
    assert (u_env.reset_cycles == 2'd0);
  end else begin
    assert (!u_original.read_valid && !u_original.running);
  end
  if (rst_n || u_env.live) begin
    assert (u_original.read_wait == u_mutant.read_wait);
  end
end
`endif
