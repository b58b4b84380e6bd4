// differs: read_wait
// The mutant keeps read_valid in read_wait across a clear. After a reset
// cycle that is harmless, because the reset lasts a second cycle, and at a
// frame start no read may be in flight, which the lemma claims.
`ifdef LEMMA
always @(posedge core_clk) begin
  if (frame_start) begin
    assert (!u_original.read_valid);
  end
end
`else
always @(posedge core_clk) begin
  if (frame_start) begin
    assume (!u_original.read_valid);
  end
  if (rst_n) begin
    assert (u_original.read_wait == u_mutant.read_wait);
  end
end
`endif
