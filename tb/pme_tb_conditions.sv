// The input conditions that the mutant proofs assume
// The sign-off bench may not reach inside the design, so these binds are
// compiled only into the project's own runs of the bench (make conditions).
bind window_loader loader_env u_input_check (
  .core_clk, .rst_n, .scan_en, .mode, .width, .height, .frame_start, .field_valid, .field_pop,
  .issue, .px_valid
);

bind ref_patch patch_env u_input_check (
  .core_clk, .rst_n, .scan_en, .width, .height, .frame_start, .issue, .ref_ready
);
