// Each register that win_data passes holds the same word in both copies
// while the valid that travels with it is set.
always @(posedge core_clk) begin
  if (u_spine_first.spine_win_valid) begin
    assert (u_spine_first.spine_win_data == u_spine_second.spine_win_data);
  end
  if (u_spine_first.tile_win_valid) begin
    assert (u_spine_first.tile_win_data == u_spine_second.tile_win_data);
  end
  if (u_tile_first.u_control.win_valid_q) begin
    assert (u_tile_first.u_window.win_data_q == u_tile_second.u_window.win_data_q);
  end
end
