// differs: head_anchor
// The mutant loads head_anchor in every cycle, so it holds the anchor worked
// out a cycle before. The original's must equal it wherever a draft or plan
// can load, which is while head_fresh is set.
logic [58:0] anchor_before = '0;

always @(posedge core_clk) begin
  anchor_before <= u_original.anchor_next;
end

// While the head's terms are fresh, the frame's mode has reached the
// anchor logic.
always @(posedge core_clk) begin
  assert (u_env.mode_1 == u_original.mode_copy);
  assert (u_mutant.head_anchor == anchor_before);
  if (u_original.head_fresh) begin
    assert (u_original.head_anchor == anchor_before);
    assert (u_original.anchor_next == anchor_before);
    assert (u_original.terms_fresh);
  end
  if (u_original.terms_fresh) begin
    assert (field_valid);
    assert (!u_original.field_pop);
    assert (u_env.settled_1);
    assert (u_original.mode_copy == mode && u_original.flow == mode);
    assert (u_original.column_offset == (mode ? 4'd5 : 4'd11));
  end
  if (u_original.draft_valid) begin
    assert (u_original.head_fresh);
  end
end
