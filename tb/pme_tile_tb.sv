// Self-checking testbench of one tile against the reference model's vectors
`timescale 1ns/1ps

module pme_tile_tb;

  localparam int RECORD_LINES = 8;
  localparam int MAX_PIXELS = 1024;
  localparam int MAX_LINES = 1 + RECORD_LINES * MAX_PIXELS;
  localparam int COST_CYCLE = 13;
  localparam int RESET_CYCLES = 24;
  localparam int FIRST_CHECK = 22;
  localparam int RESUME_GAP = 4;
  localparam int CONFIG_GAP = 2;
  localparam int FLIGHT = 4;
  localparam int PRINT_LIMIT = 20;

  // expectation of a pixel in flight across a reset
  localparam int MUST = 0;
  localparam int MAY = 1;
  localparam int GONE = 2;

  // forms of candidate beat 1 (form 3 leaves the bus idle in tile cycle 1)
  localparam logic [1:0] BEAT1_SENT = 2'd0;
  localparam logic [1:0] BEAT1_HELD = 2'd1;
  localparam logic [1:0] BEAT1_LATE = 2'd2;

  logic         core_clk;
  logic         rst_n;
  logic         cand_valid;
  logic         cand_beat;
  logic [47:0]  cand_data;
  logic         win_valid;
  logic [2:0]   win_beat;
  logic [191:0] win_data;
  logic [10:0]  win_col;
  logic [3:0]   win_row;
  logic         ref_valid;
  logic [2:0]   ref_beat;
  logic [39:0]  ref_data;
  logic [29:0]  ref_weight;
  logic [11:0]  threshold;
  logic         mode;
  logic [15:0]  cost;
  logic         cost_valid;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  pme_tile dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .cand_valid (cand_valid),
    .cand_beat  (cand_beat),
    .cand_data  (cand_data),
    .win_valid  (win_valid),
    .win_beat   (win_beat),
    .win_data   (win_data),
    .win_col    (win_col),
    .win_row    (win_row),
    .ref_valid  (ref_valid),
    .ref_beat   (ref_beat),
    .ref_data   (ref_data),
    .ref_weight (ref_weight),
    .threshold  (threshold),
    .mode       (mode),
    .cost       (cost),
    .cost_valid (cost_valid),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clock

  real period_ns = 0.943;
  real high_ns = 0.472;
  real low_ns = 0.471;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    end
    core_clk = 1'b0;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // Vectors

  logic [255:0] vectors [0:MAX_LINES-1];
  string test_name = "stereo";
  string case_dir = "tests/cases/tile";
  string vector_file = "";
  int seed = 1;
  int pixels = 0;

  function automatic logic [255:0] record_line(int pixel, int index);
    return vectors[1 + RECORD_LINES * pixel + index];
  endfunction

  function automatic logic [95:0] pixel_candidate(int pixel);
    logic [255:0] head;
    head = record_line(pixel, 0);
    return head[95:0];
  endfunction

  function automatic logic [11:0] pixel_threshold(int pixel);
    logic [255:0] head;
    head = record_line(pixel, 0);
    return head[107:96];
  endfunction

  function automatic logic pixel_mode(int pixel);
    logic [255:0] head;
    head = record_line(pixel, 0);
    return head[112];
  endfunction

  function automatic logic [1:0] pixel_beat1(int pixel);
    logic [255:0] head;
    head = record_line(pixel, 0);
    return head[114:113];
  endfunction

  function automatic logic [15:0] pixel_cost(int pixel);
    logic [255:0] head;
    head = record_line(pixel, 0);
    return head[143:128];
  endfunction

  // Random numbers for gaps and idle bus contents

  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    logic [31:0] s;
    s = random_state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    random_state = s;
    return s;
  endfunction

  function automatic int next_gap();
    int draw;
    if (seed == 0) begin
      return 5;
    end
    draw = int'(next_random() % 100);
    if (draw < 50) begin
      return 5;
    end
    if (draw < 75) begin
      return 6 + int'(next_random() % 4);
    end
    if (draw < 90) begin
      return 10 + int'(next_random() % 11);
    end
    return 21 + int'(next_random() % 20);
  endfunction

  // Pixels in flight, oldest first

  int flight_pixel [FLIGHT];
  int flight_start [FLIGHT];
  int flight_kind [FLIGHT];
  bit checked [MAX_PIXELS];

  int cycle = 0;
  int next_pixel = 0;
  int earliest = 0;
  int errors = 0;
  int results = 0;
  int resets = 0;
  int reset_end = -1;
  int reset_at = -1;
  int watchdog_limit = 100000;
  bit checking = 1'b0;
  bit in_reset = 1'b1;

  // pixel index after whose issue a reset follows, its delay and length
  localparam int RESET_POINTS = 5;
  int reset_pixel [RESET_POINTS];
  int reset_delay [RESET_POINTS];
  int reset_length [RESET_POINTS];
  int next_reset_length = RESET_CYCLES;

  task automatic clear_flight();
    for (int i = 0; i < FLIGHT; i++) begin
      flight_pixel[i] = -1;
      flight_start[i] = 0;
      flight_kind[i] = GONE;
    end
  endtask

  task automatic push_flight(int pixel, int start);
    for (int i = 0; i < FLIGHT - 1; i++) begin
      flight_pixel[i] = flight_pixel[i+1];
      flight_start[i] = flight_start[i+1];
      flight_kind[i] = flight_kind[i+1];
    end
    flight_pixel[FLIGHT-1] = pixel;
    flight_start[FLIGHT-1] = start;
    flight_kind[FLIGHT-1] = MUST;
  endtask

  function automatic bit drained(int now);
    for (int i = 0; i < FLIGHT; i++) begin
      if (flight_pixel[i] >= 0 && flight_kind[i] != GONE && flight_start[i] + COST_CYCLE >= now) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Reports

  task automatic describe(int pixel);
    logic [255:0] beat;
    $display("  %s line %0d: mode %0d threshold 0x%03h beat 1 form %0d candidate t5..t0 %h",
             vector_file, 2 + RECORD_LINES * pixel, pixel_mode(pixel), pixel_threshold(pixel),
             pixel_beat1(pixel), pixel_candidate(pixel));
    for (int b = 0; b < 5; b++) begin
      beat = record_line(pixel, 1 + b);
      $display("  window beat %0d: col %0d row %0d", b, $signed(beat[202:192]),
               $signed(beat[211:208]));
    end
  endtask

  task automatic mismatch(string what, int pixel);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("MISMATCH cycle %0d: %s", cycle, what);
      if (pixel >= 0) begin
        describe(pixel);
      end
    end
  endtask

  // Output check for the current cycle

  task automatic check_outputs();
    int expect_pixel;
    int maybe_pixel;
    expect_pixel = -1;
    maybe_pixel = -1;
    for (int i = 0; i < FLIGHT; i++) begin
      if (flight_pixel[i] >= 0 && cycle - flight_start[i] == COST_CYCLE) begin
        if (flight_kind[i] == MUST) begin
          expect_pixel = flight_pixel[i];
        end else if (flight_kind[i] == MAY) begin
          maybe_pixel = flight_pixel[i];
        end
      end
    end
    if (!checking) begin
      return;
    end

    if (expect_pixel >= 0) begin
      if (cost_valid !== 1'b1) begin
        mismatch($sformatf("pixel %0d: no cost_valid at tile cycle 13", expect_pixel), expect_pixel);
      end else if (cost !== pixel_cost(expect_pixel)) begin
        mismatch($sformatf("pixel %0d: cost %0d, expected %0d", expect_pixel, cost,
                           pixel_cost(expect_pixel)), expect_pixel);
      end else begin
        checked[expect_pixel] = 1'b1;
        results++;
      end
    end else if (maybe_pixel >= 0) begin
      if (cost_valid === 1'b1 && cost !== pixel_cost(maybe_pixel)) begin
        mismatch($sformatf("pixel %0d cut by reset: cost %0d, expected %0d", maybe_pixel, cost,
                           pixel_cost(maybe_pixel)), maybe_pixel);
      end
    end else if (cost_valid !== 1'b0) begin
      mismatch("cost_valid high with no pixel at tile cycle 13", -1);
    end
  endtask

  // Input drive for the current cycle

  task automatic drive_idle();
    logic [255:0] noise;
    for (int i = 0; i < 8; i++) begin
      noise[32*i +: 32] = next_random();
    end
    cand_valid = 1'b0;
    cand_beat = noise[0];
    cand_data = noise[99:52];
    win_valid = 1'b0;
    win_beat = noise[3:1];
    win_data = {noise[255:140], noise[75:0]};
    win_col = noise[21:11];
    win_row = noise[10:7];
    ref_valid = 1'b0;
    ref_beat = noise[6:4];
    ref_data = noise[139:100];
    ref_weight = noise[51:22];
  endtask

  task automatic drive_inputs();
    int age;
    int pixel;
    logic [95:0] candidate;
    logic [255:0] beat;
    logic [255:0] samples;
    logic [255:0] weights;
    drive_idle();
    if (in_reset) begin
      return;
    end
    for (int i = 0; i < FLIGHT; i++) begin
      pixel = flight_pixel[i];
      age = cycle - flight_start[i];
      if (pixel >= 0 && flight_kind[i] == MUST) begin
        candidate = pixel_candidate(pixel);
        if (age == 0) begin
          cand_valid = 1'b1;
          cand_beat = 1'b0;
          cand_data = candidate[47:0];
        end
        if ((age == 1 && pixel_beat1(pixel) inside {BEAT1_SENT, BEAT1_HELD}) ||
            (age == 2 && pixel_beat1(pixel) == BEAT1_LATE)) begin
          cand_valid = pixel_beat1(pixel) != BEAT1_HELD;
          cand_beat = 1'b1;
          cand_data = candidate[95:48];
        end
        if (age >= 0 && age <= 4) begin
          beat = record_line(pixel, 1 + age);
          win_valid = 1'b1;
          win_beat = age[2:0];
          win_data = beat[191:0];
          win_col = beat[202:192];
          win_row = beat[211:208];
        end
        if (age >= 3 && age <= 7) begin
          samples = record_line(pixel, 6);
          weights = record_line(pixel, 7);
          ref_valid = 1'b1;
          ref_beat = 3'(age - 3);
          ref_data = samples[40*(age-3) +: 40];
          ref_weight = weights[30*(age-3) +: 30];
        end
      end
    end
  endtask

  // Issue, resets and configuration changes

  task automatic start_reset();
    int first_dropped;
    rst_n = 1'b0;
    in_reset = 1'b1;
    resets++;
    reset_end = cycle + next_reset_length;
    first_dropped = -1;
    for (int i = 0; i < FLIGHT; i++) begin
      if (flight_pixel[i] >= 0 && flight_kind[i] == MUST) begin
        if (flight_start[i] + COST_CYCLE > cycle + 2) begin
          flight_kind[i] = GONE;
        end else if (flight_start[i] + COST_CYCLE > cycle) begin
          flight_kind[i] = MAY;
        end
        if (flight_kind[i] != MUST && first_dropped < 0) begin
          first_dropped = flight_pixel[i];
        end
      end
    end
    if (first_dropped >= 0) begin
      next_pixel = first_dropped;
    end
  endtask

  task automatic try_issue();
    if (in_reset || next_pixel >= pixels || cycle < earliest) begin
      return;
    end
    if (pixel_mode(next_pixel) != mode || pixel_threshold(next_pixel) != threshold) begin
      if (drained(cycle)) begin
        mode = pixel_mode(next_pixel);
        threshold = pixel_threshold(next_pixel);
        earliest = cycle + CONFIG_GAP;
      end
      return;
    end
    push_flight(next_pixel, cycle);
    for (int r = 0; r < RESET_POINTS; r++) begin
      if (reset_pixel[r] == next_pixel && reset_at < cycle) begin
        reset_at = cycle + reset_delay[r];
        next_reset_length = reset_length[r];
        reset_pixel[r] = -1;
      end
    end
    next_pixel++;
    earliest = cycle + next_gap();
  endtask

  // Main sequence

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    threshold = '0;
    mode = 1'b0;
    clear_flight();
    drive_idle();
    for (int i = 0; i < MAX_PIXELS; i++) begin
      checked[i] = 1'b0;
    end
    for (int r = 0; r < RESET_POINTS; r++) begin
      reset_pixel[r] = -1;
      reset_delay[r] = 0;
      reset_length[r] = RESET_CYCLES;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    random_state = 32'h9E37_79B9 ^ seed;
    vector_file = {case_dir, "/", test_name, ".hex"};
    for (int i = 0; i < MAX_LINES; i++) begin
      vectors[i] = '0;
    end
    $readmemh(vector_file, vectors);
    pixels = int'(vectors[0][31:0]);
    if (pixels <= 0 || pixels > MAX_PIXELS) begin
      $display("BENCH FAIL: no vectors in %s", vector_file);
      $error("vector file %s unreadable or empty", vector_file);
      $finish;
    end
    // Resets catch the newest pixel at tile cycles 1 to 10. The short ones
    // are below the top's minimum, but a synchronous reset of the tile must
    // still clear every pixel in flight.
    if (test_name == "reset") begin
      for (int r = 0; r < RESET_POINTS; r++) begin
        reset_pixel[r] = (r + 1) * pixels / (RESET_POINTS + 1);
        reset_delay[r] = 1 + 9 * r / (RESET_POINTS - 1);
        reset_length[r] = r % 2 == 0 ? RESET_CYCLES : r;
      end
    end
    watchdog_limit = 2000 + 64 * pixels;
    mode = pixel_mode(0);
    threshold = pixel_threshold(0);
    $display("tile bench: %s, %0d pixels, seed %0d, period %0.3f ns", vector_file, pixels, seed,
             period_ns);

    forever begin
      @(negedge core_clk);
      if (cycle == FIRST_CHECK) begin
        checking = 1'b1;
      end
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        in_reset = 1'b0;
        earliest = cycle + RESUME_GAP;
      end
      if (cycle == reset_end) begin
        rst_n = 1'b1;
        in_reset = 1'b0;
        earliest = cycle + RESUME_GAP;
      end
      check_outputs();
      if (cycle == reset_at) begin
        start_reset();
      end
      try_issue();
      drive_inputs();

      if (!in_reset && next_pixel >= pixels && drained(cycle - 4)) begin
        break;
      end
      if (cycle > watchdog_limit) begin
        $display("BENCH FAIL: watchdog at cycle %0d, %0d of %0d pixels issued", cycle,
                 next_pixel, pixels);
        $error("watchdog");
        $finish;
      end
      cycle++;
    end

    for (int i = 0; i < pixels; i++) begin
      if (!checked[i]) begin
        mismatch($sformatf("pixel %0d never produced a matching cost", i), i);
      end
    end
    $display("tile bench: %0d costs checked, %0d resets, %0d cycles", results, resets, cycle);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("%0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
