// Self-checking top-level testbench of Atria-PME
`timescale 1ns/1ps

module pme_tb;

  // Sizes
  localparam int MaxFrames = 8;
  localparam int FrameWords = 76;
  localparam int ConfigSlots = 1 + FrameWords * MaxFrames;
  localparam int MaxPixels = 32768;
  localparam int MaxJunk = 64;
  localparam int LineSlots = MaxPixels / 8 + MaxJunk + 1;
  localparam int FieldSlots = MaxPixels + MaxJunk + 1;

  // Registers
  localparam logic [7:0] AddrId = 8'h00;
  localparam logic [7:0] AddrCtrl = 8'h01;
  localparam logic [7:0] AddrStatus = 8'h02;
  localparam logic [7:0] AddrMode = 8'h03;
  localparam logic [7:0] AddrWidth = 8'h04;
  localparam logic [7:0] AddrHeight = 8'h05;
  localparam logic [7:0] AddrThreshold = 8'h06;
  localparam logic [7:0] AddrMask = 8'h08;
  localparam logic [7:0] AddrWeight = 8'h40;
  localparam logic [31:0] IdValue = 32'h504D4501;

  // Reset kinds and register port outcomes
  localparam int ResetCore = 1;
  localparam int ResetCfg = 2;
  localparam int ResetBoth = 3;
  localparam int CsrDone = 0;
  localparam int CsrAbandoned = 1;
  localparam int PhaseIdle = 0;
  localparam int PhaseRequested = 1;
  localparam int PhaseAcknowledged = 2;
  localparam int PhaseDropped = 3;

  // Limits in cycles
  localparam int CsrTimeout = 400;
  localparam int StallLimit = 40000;
  localparam int QuietCycles = 64;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real  core_period_ns = 0.943;
  real  cfg_period_ns = 4.0;
  real  cfg_phase_ns = 0.0;

  // Design ports
  logic [63:0]  s_axis_ref_tdata;
  logic         s_axis_ref_tvalid;
  logic         s_axis_ref_tready;
  logic         s_axis_ref_tlast;
  logic         s_axis_ref_tuser;
  logic [63:0]  s_axis_tgt_tdata;
  logic         s_axis_tgt_tvalid;
  logic         s_axis_tgt_tready;
  logic         s_axis_tgt_tlast;
  logic         s_axis_tgt_tuser;
  logic [127:0] s_axis_field_tdata;
  logic         s_axis_field_tvalid;
  logic         s_axis_field_tready;
  logic         s_axis_field_tlast;
  logic         s_axis_field_tuser;
  logic [127:0] m_axis_field_tdata;
  logic         m_axis_field_tvalid;
  logic         m_axis_field_tready = 1'b1;
  logic         m_axis_field_tlast;
  logic         m_axis_field_tuser;
  logic         csr_req;
  logic         csr_we = 1'b0;
  logic [7:0]   csr_addr = 8'h00;
  logic [31:0]  csr_wdata = 32'h0;
  logic [31:0]  csr_rdata;
  logic         csr_ack;
  logic [15:0]  scan_out;

  pme_top dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .s_axis_ref_tdata    (s_axis_ref_tdata),
    .s_axis_ref_tvalid   (s_axis_ref_tvalid),
    .s_axis_ref_tready   (s_axis_ref_tready),
    .s_axis_ref_tlast    (s_axis_ref_tlast),
    .s_axis_ref_tuser    (s_axis_ref_tuser),
    .s_axis_tgt_tdata    (s_axis_tgt_tdata),
    .s_axis_tgt_tvalid   (s_axis_tgt_tvalid),
    .s_axis_tgt_tready   (s_axis_tgt_tready),
    .s_axis_tgt_tlast    (s_axis_tgt_tlast),
    .s_axis_tgt_tuser    (s_axis_tgt_tuser),
    .s_axis_field_tdata  (s_axis_field_tdata),
    .s_axis_field_tvalid (s_axis_field_tvalid),
    .s_axis_field_tready (s_axis_field_tready),
    .s_axis_field_tlast  (s_axis_field_tlast),
    .s_axis_field_tuser  (s_axis_field_tuser),
    .m_axis_field_tdata  (m_axis_field_tdata),
    .m_axis_field_tvalid (m_axis_field_tvalid),
    .m_axis_field_tready (m_axis_field_tready),
    .m_axis_field_tlast  (m_axis_field_tlast),
    .m_axis_field_tuser  (m_axis_field_tuser),
    .csr_req             (csr_req),
    .csr_we              (csr_we),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_rdata           (csr_rdata),
    .csr_ack             (csr_ack),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (16'h0000),
    .scan_out            (scan_out)
  );

  // Case data as read from the vector files
  string        case_dir = "tests/cases";
  string        case_name = "";
  logic [31:0]  config_words [ConfigSlots];
  logic [63:0]  ref_words [MaxPixels / 8];
  logic [63:0]  tgt_words [MaxPixels / 8];
  logic [127:0] field_words [MaxPixels];
  logic [127:0] result_words [MaxPixels];
  int           frame_count = 0;
  int           frame_width [MaxFrames];
  int           frame_height [MaxFrames];
  int           frame_first_result [MaxFrames];
  int           results_expected = 0;

  // Beat lists as offered, with junk beats and sideband
  logic [63:0]  ref_list [LineSlots];
  logic         ref_list_user [LineSlots];
  logic         ref_list_last [LineSlots];
  logic [63:0]  tgt_list [LineSlots];
  logic         tgt_list_user [LineSlots];
  logic         tgt_list_last [LineSlots];
  logic [127:0] field_list [FieldSlots];
  logic         field_list_user [FieldSlots];
  logic         field_list_last [FieldSlots];
  int           ref_beats = 0;
  int           tgt_beats = 0;
  int           field_beats = 0;
  int           field_first [MaxFrames];
  int           field_final [MaxFrames];

  // Stimulus settings of the case
  int   source_gap_percent = 0;
  int   source_gap_max = 0;
  int   sink_stall_percent = 0;
  int   sink_stall_max = 0;
  logic sink_hold_ready = 1'b1;
  logic junk_beats = 1'b0;
  logic stray_tuser = 1'b0;
  logic spare_bits = 1'b0;
  int   tlast_fault = 0;
  logic line_error_expected = 1'b0;
  logic clamped_width = 1'b0;

  // Sources
  logic sources_running = 1'b0;
  logic case_loaded = 1'b0;
  int   ref_index;
  int   tgt_index;
  int   field_index;
  int   field_limit = 0;

  pme_tb_source u_ref_source (
    .clk          (core_clk),
    .running      (sources_running),
    .beats        (ref_beats),
    .limit        (ref_beats),
    .gap_percent  (source_gap_percent),
    .gap_max      (source_gap_max),
    .ready        (s_axis_ref_tready),
    .valid        (s_axis_ref_tvalid),
    .index        (ref_index)
  );

  pme_tb_source u_tgt_source (
    .clk          (core_clk),
    .running      (sources_running),
    .beats        (tgt_beats),
    .limit        (tgt_beats),
    .gap_percent  (source_gap_percent),
    .gap_max      (source_gap_max),
    .ready        (s_axis_tgt_tready),
    .valid        (s_axis_tgt_tvalid),
    .index        (tgt_index)
  );

  pme_tb_source u_field_source (
    .clk          (core_clk),
    .running      (sources_running),
    .beats        (field_beats),
    .limit        (field_limit),
    .gap_percent  (source_gap_percent),
    .gap_max      (source_gap_max),
    .ready        (s_axis_field_tready),
    .valid        (s_axis_field_tvalid),
    .index        (field_index)
  );

  assign s_axis_ref_tdata = ref_list[ref_index];
  assign s_axis_ref_tuser = ref_list_user[ref_index];
  assign s_axis_ref_tlast = ref_list_last[ref_index];
  assign s_axis_tgt_tdata = tgt_list[tgt_index];
  assign s_axis_tgt_tuser = tgt_list_user[tgt_index];
  assign s_axis_tgt_tlast = tgt_list_last[tgt_index];
  assign s_axis_field_tdata = field_list[field_index];
  assign s_axis_field_tuser = field_list_user[field_index];
  assign s_axis_field_tlast = field_list_last[field_index];

  // Run state
  string   test_name = "";
  int      seed = 1;
  logic    checks_on = 1'b0;
  logic    abort_case = 1'b0;
  int      case_stage = 0;
  int      frames_started = 0;
  logic    streams_closed_expected = 1'b1;
  longint  cycle = 0;
  longint  last_progress = 0;
  int      result_count = 0;
  longint  first_result_cycle = 0;
  longint  last_result_cycle = 0;
  real     core_assert_time = 0.0;
  real     core_release_time = 0.0;
  logic    request_at_core_release = 1'b0;
  real     reset_low_ns = 0.0;

  // Register port master state
  logic        csr_req_master = 1'b0;
  logic        csr_abandon = 1'b0;
  logic        csr_busy = 1'b0;
  int          csr_count = 0;
  int          count_at_core_release = 0;
  logic        victim_requested = 1'b0;
  int          victim_count = 0;
  real         victim_request_time = 0.0;
  real         victim_ack_time = 0.0;
  int          csr_hold_cycles = 0;
  int          csr_phase = PhaseIdle;
  realtime     csr_free_time = -1.0;
  logic        rdata_hold_valid = 1'b0;
  logic [31:0] rdata_held = 32'h0;

  // A master in the cfg_clk domain is cleared by cfg_rst_n like the port, so
  // in abandon mode the request drops as soon as that reset asserts.
  assign csr_req = csr_req_master && !(csr_abandon && !cfg_rst_n);

  // Failure reporting
  task automatic fail(input string message);
    $display("BENCH FAIL in %s, case %s, at %0.3f ns", test_name, case_name, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // Clocks
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.943;
    end
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // Without +seed the seed comes from the test name, so that runs still
  // differ in stimulus and in cfg_clk phase
  function automatic int run_seed();
    string name;
    int    value;
    if ($value$plusargs("seed=%d", value)) begin
      return value;
    end
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    value = 0;
    for (int i = 0; i < name.len(); i++) begin
      value = (value * 31 + int'(name[i])) % 1000003;
    end
    return value;
  endfunction

  // cfg_clk, with its phase set by the seed
  initial begin
    cfg_phase_ns = ((run_seed() * 1237 + 411) % 4000) / 1000.0;
    #(cfg_phase_ns);
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
    end
  end

  // Cycles in which the output was held up or the field input starved
  int output_stalls = 0;
  int field_starves = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (m_axis_field_tvalid && !m_axis_field_tready) begin
      output_stalls <= output_stalls + 1;
    end
    if (s_axis_field_tready && !s_axis_field_tvalid) begin
      field_starves <= field_starves + 1;
    end
  end

  // Output sink, with stalls of random length
  int sink_stall = 0;

  always @(posedge core_clk) begin
    if (sink_hold_ready) begin
      m_axis_field_tready <= 1'b1;
      sink_stall <= 0;
    end else if (sink_stall > 0) begin
      m_axis_field_tready <= 1'b0;
      sink_stall <= sink_stall - 1;
    end else if ($urandom_range(99) < sink_stall_percent) begin
      m_axis_field_tready <= 1'b0;
      sink_stall <= $urandom_range(sink_stall_max);
    end else begin
      m_axis_field_tready <= 1'b1;
    end
  end

  // Result checks
  task automatic locate(input int index, output int frame, output int x, output int y);
    frame = 0;
    while (frame + 1 < frame_count && index >= frame_first_result[frame + 1]) begin
      frame++;
    end
    x = (index - frame_first_result[frame]) % frame_width[frame];
    y = (index - frame_first_result[frame]) / frame_width[frame];
  endtask

  task automatic check_result();
    int frame;
    int x;
    int y;
    logic [127:0] expected;
    if (result_count >= results_expected) begin
      fail($sformatf("extra result beat %0d (%0d expected): %h", result_count, results_expected,
                     m_axis_field_tdata));
    end
    locate(result_count, frame, x, y);
    expected = result_words[result_count];
    if (m_axis_field_tdata !== expected) begin
      fail($sformatf("result %0d (frame %0d, x %0d, y %0d): expected %h, got %h", result_count, frame,
                     x, y, expected, m_axis_field_tdata));
    end
    if (m_axis_field_tuser !== (x == 0 && y == 0)) begin
      fail($sformatf("result %0d (frame %0d, x %0d, y %0d): tuser %b", result_count, frame, x, y,
                     m_axis_field_tuser));
    end
    if (m_axis_field_tlast !== (x == frame_width[frame] - 1)) begin
      fail($sformatf("result %0d (frame %0d, x %0d, y %0d): tlast %b", result_count, frame, x, y,
                     m_axis_field_tlast));
    end
    if (result_count == 0) begin
      first_result_cycle = cycle;
    end
    last_result_cycle = cycle;
    last_progress = cycle;
    result_count++;
  endtask

  always @(posedge core_clk) begin
    if (checks_on && m_axis_field_tvalid && m_axis_field_tready) begin
      check_result();
    end
  end

  // Protocol rules
  property result_held;
    @(posedge core_clk) disable iff (!checks_on || !core_rst_n)
      m_axis_field_tvalid && !m_axis_field_tready |=>
        m_axis_field_tvalid && $stable(m_axis_field_tdata) && $stable(m_axis_field_tuser) &&
        $stable(m_axis_field_tlast);
  endproperty

  assert property (result_held)
    else fail("m_axis_field changed or dropped tvalid before its transfer");

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   !core_rst_n |-> !s_axis_ref_tready && !s_axis_tgt_tready && !s_axis_field_tready &&
                                   !m_axis_field_tvalid)
    else fail("a stream handshake is active during core reset");

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   streams_closed_expected |-> !s_axis_ref_tready && !s_axis_tgt_tready &&
                                               !s_axis_field_tready)
    else fail("an input stream is open while ENABLE is clear and no frame runs");

  assert property (@(posedge cfg_clk) disable iff (!checks_on) $rose(csr_ack) |-> csr_req)
    else fail("csr_ack rose without csr_req");

  assert property (@(posedge cfg_clk) disable iff (!checks_on)
                   $fell(csr_ack) |-> !$past(csr_req) || !core_rst_n || !cfg_rst_n)
    else fail("csr_ack fell while csr_req was still high");

  assert property (@(posedge cfg_clk) disable iff (!checks_on) !cfg_rst_n |-> !csr_ack)
    else fail("csr_ack high during cfg_rst_n");

  // The port sees core reset through a two-flop synchronizer, so csr_ack
  // must be low from the fourth cfg_clk edge of a core reset on.
  assert property (@(posedge cfg_clk) disable iff (!checks_on)
                   !core_rst_n && $past(!core_rst_n) && $past(!core_rst_n, 2) && $past(!core_rst_n, 3)
                   |-> !csr_ack)
    else fail("csr_ack high three cfg_clk cycles into core reset");

  // Only cfg_rst_n may move csr_ack between cfg_clk edges
  realtime cfg_edge_time = 0.0;
  int      cfg_edges = 0;
  int      cfg_release_edge = 0;
  int      ack_rise_edge = 0;

  always @(posedge cfg_clk) begin
    cfg_edge_time = $realtime;
    cfg_edges++;
  end

  always @(posedge csr_ack) begin
    ack_rise_edge = cfg_edges;
  end

  always @(csr_ack) begin
    if (checks_on && cfg_rst_n && $realtime != cfg_edge_time) begin
      fail("csr_ack changed between cfg_clk edges");
    end
  end

  // Read data holds from csr_ack until the next access completes
  always @(posedge cfg_clk) begin
    if (checks_on && rdata_hold_valid && !csr_req && csr_rdata !== rdata_held) begin
      fail($sformatf("csr_rdata changed from %h to %h between accesses", rdata_held, csr_rdata));
    end
  end

  // Register port master
  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int outcome, input logic abandon = 1'b0,
                            input logic victim = 1'b0);
    int waited;
    while (csr_busy) begin
      @(posedge cfg_clk);
    end
    csr_busy = 1'b1;
    csr_abandon = abandon;
    outcome = CsrDone;
    read_data = 32'h0;

    // Back-to-back accesses start in the cycle in which csr_ack was seen low
    if ($realtime != csr_free_time) begin
      @(posedge cfg_clk);
    end
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req_master <= 1'b1;
    csr_phase = PhaseRequested;
    csr_count++;
    if (victim) begin
      victim_count = csr_count;
      victim_request_time = $realtime;
      victim_requested = 1'b1;
    end
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (csr_abandon && !cfg_rst_n) begin
        csr_req_master <= 1'b0;
        outcome = CsrAbandoned;
        break;
      end
      if (csr_ack) begin
        break;
      end
      if (rdata_hold_valid && csr_rdata !== rdata_held) begin
        fail($sformatf("csr_rdata changed from %h to %h before the access completed", rdata_held,
                       csr_rdata));
      end
      waited++;
      if (waited > CsrTimeout) begin
        fail($sformatf("no csr_ack for access to %h", address));
      end
    end
    if (outcome == CsrDone) begin
      if (victim) begin
        victim_ack_time = $realtime;
      end
      read_data = csr_rdata;

      // A reset may clear the read data flops, so hold only outside resets
      rdata_hold_valid = !write && core_rst_n && cfg_rst_n;
      rdata_held = csr_rdata;
      csr_phase = PhaseAcknowledged;
      for (int i = 0; i < csr_hold_cycles; i++) begin
        @(posedge cfg_clk);
        if (csr_abandon && !cfg_rst_n) begin
          break;
        end
      end
      csr_req_master <= 1'b0;
      csr_phase = PhaseDropped;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
        if (waited > CsrTimeout) begin
          fail($sformatf("csr_ack stays high after csr_req fell, access to %h", address));
        end
      end while (csr_ack);
    end
    csr_phase = PhaseIdle;
    csr_abandon = 1'b0;
    csr_busy = 1'b0;
    csr_free_time = $realtime;
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int outcome;
    csr_access(1'b1, address, data, unused, outcome);
  endtask

  task automatic csr_read(input logic [7:0] address, output logic [31:0] data);
    int outcome;
    csr_access(1'b0, address, 32'h0, data, outcome);
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // Register map
  function automatic logic [31:0] writable_bits(input logic [7:0] address);
    if (address == AddrCtrl || address == AddrMode) begin
      return 32'h1;
    end
    if (address == AddrWidth || address == AddrHeight) begin
      return 32'h7FF;
    end
    if (address == AddrThreshold) begin
      return 32'hFFF;
    end
    if (address >= AddrMask && address < AddrMask + 8'd6) begin
      return 32'hFFFF;
    end
    if (address >= AddrWeight && address < AddrWeight + 8'd64) begin
      return 32'h3F;
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    if (address == AddrId) begin
      return IdValue;
    end
    if (address == AddrWidth) begin
      return 32'd1920;
    end
    if (address == AddrHeight) begin
      return 32'd1080;
    end
    if (address == AddrThreshold) begin
      return 32'hFFF;
    end
    if (address >= AddrWeight && address < AddrWeight + 8'd64) begin
      return 32'd63;
    end
    return 32'h0;
  endfunction

  // A line_error of 2 takes either value
  task automatic expect_status(input logic busy, input int frames, input int line_error, input string what,
                               input logic unless_aborted = 1'b0);
    logic [31:0] status;
    logic [31:0] expected;
    csr_read(AddrStatus, status);
    if (unless_aborted && abort_case) begin
      return;
    end
    expected = {frames[15:0], 14'h0, line_error == 1, busy};
    if (line_error == 2) begin
      status[1] = 1'b0;
      expected[1] = 1'b0;
    end
    if (status !== expected) begin
      fail($sformatf("%s: STATUS %h, expected BUSY %b, LINE_ERROR %b, FRAMES %0d", what, status, busy,
                     line_error, frames));
    end
  endtask

  // Resets
  task automatic pulse_reset(input int kind, input real length_ns);
    real release_at;
    release_at = $realtime + length_ns;
    reset_low_ns += length_ns;
    rdata_hold_valid = 1'b0;
    if ((kind & ResetCore) != 0) begin
      abort_case = 1'b1;
      case_stage = 0;
      streams_closed_expected = 1'b1;
      core_assert_time = $realtime;
      core_rst_n = 1'b0;
    end
    if ((kind & ResetCfg) != 0) begin
      cfg_rst_n = 1'b0;
    end
    if ((kind & ResetCore) != 0) begin
      // Restart the sources while the reset holds, so that a beat is on offer
      // in the first cycle after the reset ends.
      @(posedge core_clk);
      sources_running <= 1'b0;
      result_count = 0;
      @(posedge core_clk);
      sources_running <= case_loaded;
    end
    if (release_at > $realtime) begin
      #(release_at - $realtime);
    end
    if ((kind & ResetCore) != 0) begin
      request_at_core_release = csr_req;
      count_at_core_release = csr_count;
      core_rst_n = 1'b1;
      core_release_time = $realtime;
    end
    if ((kind & ResetCfg) != 0) begin
      cfg_rst_n = 1'b1;
      cfg_release_edge = cfg_edges;
    end
  endtask

  // Core reset between cases, at a random point of the clock cycle
  task automatic reset_core();
    @(posedge core_clk);
    #(0.05 + $urandom_range(800) / 1000.0);
    pulse_reset(ResetCore, 20.0 + $urandom_range(10));
    repeat (4) @(posedge cfg_clk);
  endtask

  // Vector files
  task automatic count_words(input string path, output int count);
    int    file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line.substr(0, 0) != "@" && line.substr(0, 0) != "/" && line.substr(0, 0) != "\n" &&
          line.substr(0, 0) != " " && line.substr(0, 0) != "\r") begin
        count++;
      end
    end
    $fclose(file);
  endtask

  task automatic read_vectors(input string file_name, input int expected, output string path);
    int count;
    path = {case_dir, "/", case_name, "/", file_name};
    count_words(path, count);
    if (count != expected) begin
      fail($sformatf("%s holds %0d words, %0d expected from config.hex", path, count, expected));
    end
  endtask

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // The vectors of the first frames of a case stand alone, so a case can be
  // cut short to its first max_frames frames.
  task automatic load_case(input string name, input int max_frames);
    string path;
    int    count;
    int    pixels;
    int    used;
    int    base;
    case_name = name;
    path = {case_dir, "/", name, "/config.hex"};
    count_words(path, count);
    if (count < 1 + FrameWords || count > ConfigSlots) begin
      fail($sformatf("%s holds %0d words", path, count));
    end
    $readmemh(path, config_words, 0, count - 1);
    frame_count = config_words[0];
    if (frame_count < 1 || frame_count > MaxFrames || count != 1 + FrameWords * frame_count) begin
      fail($sformatf("%s: %0d words for %0d frames", path, count, frame_count));
    end
    pixels = 0;
    used = 0;
    for (int f = 0; f < frame_count; f++) begin
      base = 1 + FrameWords * f;
      if (config_words[base + 74] != 0 || config_words[base + 75] != 0) begin
        fail($sformatf("%s: frame %0d does not end in two zero words", path, f));
      end
      frame_width[f] = clamp(config_words[base + 1] & 32'h7F8, 16, 1920);
      frame_height[f] = clamp(config_words[base + 2] & 32'h7FF, 16, 2047);
      frame_first_result[f] = pixels;
      pixels += frame_width[f] * frame_height[f];
      if (f < max_frames) begin
        used = pixels;
      end
    end
    if (pixels > MaxPixels) begin
      fail($sformatf("%s: %0d pixels, more than the bench holds", name, pixels));
    end
    if (frame_count > max_frames) begin
      frame_count = max_frames;
    end
    results_expected = used;
    read_vectors("ref.hex", pixels / 8, path);
    $readmemh(path, ref_words, 0, pixels / 8 - 1);
    read_vectors("tgt.hex", pixels / 8, path);
    $readmemh(path, tgt_words, 0, pixels / 8 - 1);
    read_vectors("field_in.hex", pixels, path);
    $readmemh(path, field_words, 0, pixels - 1);
    read_vectors("field_out.hex", pixels, path);
    $readmemh(path, result_words, 0, pixels - 1);
    build_lists();
    case_loaded = 1'b1;
  endtask

  task automatic add_junk(inout int position, inout int count, input int kind);
    int junk;
    junk = junk_beats ? $urandom_range(3) : 0;
    for (int j = 0; j < junk; j++) begin
      case (kind)
        0: begin
          ref_list[position] = {$urandom, $urandom};
          ref_list_user[position] = 1'b0;
          ref_list_last[position] = 1'b0;
        end
        1: begin
          tgt_list[position] = {$urandom, $urandom};
          tgt_list_user[position] = 1'b0;
          tgt_list_last[position] = 1'b0;
        end
        default: begin
          field_list[position] = {$urandom, $urandom, $urandom, $urandom};
          field_list_user[position] = 1'b0;
          field_list_last[position] = 1'b0;
        end
      endcase
      position++;
      count++;
    end
  endtask

  task automatic build_lists();
    int ref_position;
    int tgt_position;
    int field_position;
    int word;
    int pixel;
    int junk;
    int line_beats;
    int first_ref;
    int first_tgt;
    ref_position = 0;
    tgt_position = 0;
    field_position = 0;
    word = 0;
    pixel = 0;
    junk = 0;
    first_ref = 0;
    first_tgt = 0;
    for (int f = 0; f < frame_count; f++) begin
      line_beats = frame_width[f] / 8;
      add_junk(ref_position, junk, 0);
      add_junk(tgt_position, junk, 1);
      add_junk(field_position, junk, 2);
      if (f == 0) begin
        first_ref = ref_position;
        first_tgt = tgt_position;
      end
      for (int y = 0; y < frame_height[f]; y++) begin
        for (int b = 0; b < line_beats; b++) begin
          ref_list[ref_position] = ref_words[word];
          ref_list_user[ref_position] = y == 0 && b == 0;
          ref_list_last[ref_position] = b == line_beats - 1;
          tgt_list[tgt_position] = tgt_words[word];
          tgt_list_user[tgt_position] = y == 0 && b == 0;
          tgt_list_last[tgt_position] = b == line_beats - 1;
          ref_position++;
          tgt_position++;
          word++;
        end
      end
      field_first[f] = field_position;
      for (int p = 0; p < frame_width[f] * frame_height[f]; p++) begin
        field_list[field_position] = field_words[pixel];
        if (spare_bits) begin
          field_list[field_position][127:96] = $urandom;
        end
        field_list_user[field_position] = p == 0;
        field_list_last[field_position] = p % frame_width[f] == frame_width[f] - 1;
        field_position++;
        pixel++;
      end
      field_final[f] = field_position - 1;
    end
    if (junk > MaxJunk) begin
      fail("too many junk beats");
    end
    ref_beats = ref_position;
    tgt_beats = tgt_position;
    field_beats = field_position;

    // Within a frame tuser does not count beats, so a stray one changes nothing
    if (stray_tuser) begin
      line_beats = frame_width[0] / 8;
      ref_list_user[first_ref + 1 + $urandom_range(line_beats * frame_height[0] - 2)] = 1'b1;
      tgt_list_user[first_tgt + 1 + $urandom_range(line_beats * frame_height[0] - 2)] = 1'b1;
      field_list_user[field_first[0] + 1 + $urandom_range(field_final[0] - field_first[0] - 1)] = 1'b1;
    end

    // Misplaced tlast on a pixel stream, line 1 of frame 0
    line_beats = frame_width[0] / 8;
    case (tlast_fault)
      1: ref_list_last[first_ref + 2 * line_beats - 1] = 1'b0;
      2: tgt_list_last[first_tgt + line_beats] = 1'b1;
      3: ref_list_last[first_ref + line_beats] = 1'b1;
      4: tgt_list_last[first_tgt + 2 * line_beats - 1] = 1'b0;
      default: ;
    endcase
    line_error_expected = tlast_fault != 0;
  endtask

  // Waits
  task automatic watch_progress(input string what);
    if (cycle - last_progress > longint'(StallLimit)) begin
      fail($sformatf("no progress for %0d cycles while waiting for %s (%0d of %0d results)", StallLimit,
                     what, result_count, results_expected));
    end
  endtask

  task automatic wait_frame_start(input int frame);
    last_progress = cycle;
    while (field_index <= field_first[frame] && !abort_case) begin
      @(posedge core_clk);
      watch_progress($sformatf("the start of frame %0d", frame));
    end
  endtask

  task automatic wait_results(input int count);
    last_progress = cycle;
    while (result_count < count && !abort_case) begin
      @(posedge core_clk);
      watch_progress("results");
    end
  endtask

  // Frame 0 writes every register, and a later frame only those that differ
  // from the frame before.
  function automatic logic [7:0] config_address(input int word);
    if (word < 4) begin
      return AddrMode + 8'(word);
    end
    if (word < 10) begin
      return AddrMask + 8'(word - 4);
    end
    return AddrWeight + 8'(word - 10);
  endfunction

  task automatic configure(input int frame);
    int          base;
    logic [7:0]  address;
    logic [31:0] mask;
    base = 1 + FrameWords * frame;
    for (int word = 0; word < 74; word++) begin
      address = config_address(word);
      mask = writable_bits(address);
      if (frame == 0 && clamped_width && address == AddrWidth) begin
        if (frame_count != 1 || (frame_width[0] != 16 && frame_width[0] != 1920)) begin
          fail("a clamped WIDTH needs a case of one frame, 16 or 1920 wide");
        end
        csr_write(address, frame_width[0] == 16 ? $urandom_range(15) : $urandom_range(1928, 2047));
      end else if (frame == 0 || ((config_words[base + word] ^ config_words[base + word - FrameWords]) & mask) != 0) begin
        csr_write(address, config_words[base + word]);
      end
    end
  endtask

  task automatic expect_configuration(input int frame, input string what);
    int base;
    base = 1 + FrameWords * frame;
    csr_expect(AddrMode, config_words[base] & 32'h1, what);
    csr_expect(AddrWidth, config_words[base + 1] & 32'h7FF, what);
    csr_expect(AddrHeight, config_words[base + 2] & 32'h7FF, what);
    csr_expect(AddrThreshold, config_words[base + 3] & 32'hFFF, what);
    csr_expect(AddrMask + 8'd5, config_words[base + 9] & 32'hFFFF, what);
    csr_expect(AddrWeight + 8'd63, config_words[base + 73] & 32'h3F, what);
  endtask

  // One case from reset: configure, open the streams, enable, and write the
  // next frame's configuration while each frame runs. The last field beat of
  // a frame is held back until that is done, so no frame can start early.
  task automatic run_case(input string name, input int max_frames = MaxFrames);
    abort_case = 1'b0;
    case_stage = 0;
    frames_started = 0;
    load_case(name, max_frames);
    @(posedge core_clk);
    sources_running <= 1'b0;
    result_count = 0;
    field_limit = field_final[0];
    sink_hold_ready = sink_stall_percent == 0;
    output_stalls = 0;
    field_starves = 0;
    configure(0);
    @(posedge core_clk);
    sources_running <= 1'b1;
    streams_closed_expected = 1'b0;
    csr_write(AddrCtrl, 32'h1);
    for (int f = 0; f < frame_count; f++) begin
      wait_frame_start(f);
      if (abort_case) begin
        return;
      end
      frames_started = f + 1;
      if (f + 1 < frame_count) begin
        configure(f + 1);
        if (abort_case) begin
          return;
        end
        expect_configuration(f + 1, "configuration written during a frame");
      end else begin
        csr_write(AddrCtrl, 32'h0);
      end
      if (abort_case) begin
        return;
      end
      expect_status(1'b1, f, line_error_expected ? 2 : 0, $sformatf("frame %0d running", f));
      field_limit = f + 1 < frame_count ? field_final[f + 1] : field_beats;
    end
    case_stage = 1;
    wait_results(results_expected);
    if (abort_case) begin
      return;
    end
    streams_closed_expected = 1'b1;
    sink_hold_ready = 1'b1;
    repeat (QuietCycles) begin
      @(posedge core_clk);
      if (m_axis_field_tvalid) begin
        fail("m_axis_field_tvalid high after the last result");
      end
    end
    expect_status(1'b0, frame_count, int'(line_error_expected), "after the last frame", 1'b1);
    case_stage = 2;
    $display("case %s: %0d frames, %0d results match (output held %0d cycles, field input empty %0d)", name,
             frame_count, results_expected, output_stalls, field_starves);
  endtask

  task automatic set_clean_stimulus();
    source_gap_percent = 0;
    source_gap_max = 0;
    sink_stall_percent = 0;
    sink_stall_max = 0;
    junk_beats = 1'b0;
    stray_tuser = 1'b0;
    spare_bits = 1'b0;
    tlast_fault = 0;
  endtask

  // Gaps of up to 150 cycles starve the field input FIFO, and stalls of up
  // to 300 cycles fill the output FIFO, so that both stop the generator.
  task automatic set_random_stimulus();
    source_gap_percent = $urandom_range(2, 8);
    source_gap_max = $urandom_range(10, 150);
    sink_stall_percent = $urandom_range(1, 2);
    sink_stall_max = $urandom_range(50, 300);
    junk_beats = 1'b1;
    stray_tuser = 1'b1;
    spare_bits = 1'b1;
    tlast_fault = 0;
  endtask

  // Case lists from +cases=a,b,c
  task automatic case_list(input string default_list, output string names [$]);
    string list;
    int    start;
    if (!$value$plusargs("cases=%s", list)) begin
      list = default_list;
    end
    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.substr(i, i) == ",") begin
        if (i > start) begin
          names.push_back(list.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endtask

  function automatic string access_times(input real request_time, input real ack_time, input int outcome);
    return $sformatf("; request at %0.3f ns, core reset %0.3f to %0.3f ns, csr_ack %0s %0.3f ns", request_time,
                     core_assert_time, core_release_time, outcome == CsrDone ? "at" : "abandoned", ack_time);
  endfunction

  // Register access with a reset in flight
  //
  // The access starts with csr_req in a cfg_clk cycle, and the reset asserts
  // a number of cycles later plus a fraction of one. THRESHOLD holds a known
  // old value, and MASK0 a guard value that must survive a cfg_clk reset.
  task automatic access_under_reset(input int kind, input logic write, input logic abandon,
                                    input int delay_cycles, input real length_ns);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] guard;
    logic [31:0] data;
    logic [31:0] value;
    int          outcome;
    logic        core_reset;
    real         offset_ns;
    real         request_time;
    real         ack_time;
    logic        held;
    core_reset = (kind & ResetCore) != 0;
    old_value = $urandom_range(4093);
    new_value = old_value + 1 + $urandom_range(4093 - old_value);
    guard = $urandom & 32'hFFFF;
    offset_ns = 0.05 + $urandom_range(3900) / 1000.0;
    csr_write(AddrThreshold, old_value);
    csr_write(AddrMask, guard);

    // The master may hold csr_req a few cycles after csr_ack, which shows
    // the acknowledged phase to a cfg_rst_n. It must not hold it through
    // the end of a core reset, or the access would be performed twice.
    csr_hold_cycles = kind != ResetCore && delay_cycles % 4 == 3 ? 3 : 0;
    victim_requested = 1'b0;
    fork
      csr_access(write, AddrThreshold, new_value, data, outcome, abandon, 1'b1);
      begin
        wait (victim_requested);
        repeat (delay_cycles) @(posedge cfg_clk);
        #(offset_ns);
        pulse_reset(kind, length_ns);
      end
    join
    held = request_at_core_release && count_at_core_release == victim_count;
    request_time = victim_request_time;
    ack_time = victim_ack_time;
    csr_hold_cycles = 0;
    repeat (6) @(posedge cfg_clk);

    // A request still high when core reset ends is performed after it
    if (core_reset && held && outcome == CsrDone && ack_time < core_release_time) begin
      fail("csr_ack for a request that was high through core reset came before the reset ended");
    end
    csr_read(AddrThreshold, value);
    if (write) begin
      if (core_reset) begin
        if (value !== (held ? new_value : 32'hFFF)) begin
          fail({$sformatf("write across reset kind %0d: THRESHOLD %h, wrote %h", kind, value, new_value),
                access_times(request_time, ack_time, outcome)});
        end
      end else if (outcome == CsrDone ? value !== new_value : value !== new_value && value !== old_value) begin
        fail($sformatf("write across cfg_rst_n: THRESHOLD %h, old %h, new %h", value, old_value, new_value));
      end
    end else if (outcome == CsrDone) begin
      if (data !== (core_reset && held ? 32'hFFF : old_value)) begin
        fail({$sformatf("read across reset kind %0d returned %h, old value %h", kind, data, old_value),
              access_times(request_time, ack_time, outcome)});
      end
    end
    csr_expect(AddrMask, core_reset ? 32'h0 : guard, "MASK0 after the reset");
  endtask

  // Request held through cfg_rst_n
  //
  // The port's reset synchronizer releases at the second cfg_clk edge after
  // cfg_rst_n rises, and its view of core reset, cleared with it, at the
  // fourth. The request flop then sets at edge 5 and csr_ack rises at edge 8,
  // after the done flop's own two-flop return. That is exact only while four
  // core_clk cycles fit into one cfg_clk cycle, and a slower core_clk can
  // only make csr_ack later.
  localparam int CfgReleaseAckEdge = 8;

  task automatic request_across_cfg_reset(input real release_phase_ns);
    logic [31:0] value;
    logic [31:0] unused;
    int          outcome;
    int          edges;
    value = $urandom & 32'hFFFF;
    @(posedge cfg_clk);
    #(release_phase_ns);
    fork
      pulse_reset(ResetCfg, 5.0 * cfg_period_ns);
      csr_access(1'b1, AddrMask + 8'd3, value, unused, outcome);
    join
    edges = ack_rise_edge - cfg_release_edge;
    if (edges < CfgReleaseAckEdge || core_period_ns * 4.0 < cfg_period_ns && edges != CfgReleaseAckEdge) begin
      fail($sformatf("request held through cfg_rst_n: csr_ack at cfg_clk edge %0d after the release, expected %0d",
                     edges, CfgReleaseAckEdge));
    end
    csr_expect(AddrMask + 8'd3, value, "write held through cfg_rst_n");
  endtask

  // Runs
  task automatic test_workload();
    real per_pixel;
    set_clean_stimulus();
    run_case("workload");
    per_pixel = real'(last_result_cycle - first_result_cycle) / real'(result_count - 1);
    $display("FIGURE cycles_per_pixel %0.3f", per_pixel);
  endtask

  task automatic test_cases(input string default_list, input logic random_stimulus);
    string names [$];
    case_list(default_list, names);
    foreach (names[i]) begin
      if (random_stimulus) begin
        set_random_stimulus();
      end else begin
        set_clean_stimulus();
      end
      if (i > 0) begin
        reset_core();
      end
      run_case(names[i]);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [7:0]  address;
    logic [31:0] written;
    int          access;
    set_clean_stimulus();

    // Mid-frame, with results in flight
    fork
      run_case("edges", 1);
      begin
        wait (case_stage == 1 && result_count >= results_expected / 2);
        repeat ($urandom_range(20)) @(posedge core_clk);
        #(0.1 + $urandom_range(700) / 1000.0);
        pulse_reset(ResetCore, 25.0);
      end
    join
    if (!abort_case) begin
      fail("core reset did not interrupt the case");
    end

    // A beat and a request in the first cycle after the reset
    fork
      begin
        @(posedge core_clk);
        if (!(s_axis_ref_tvalid && s_axis_tgt_tvalid && s_axis_field_tvalid)) begin
          fail("no beat on offer in the first cycle after core reset");
        end
      end
      csr_read(AddrWidth, data);
    join
    if (data !== 32'd1920) begin
      fail($sformatf("WIDTH reads %h after core reset", data));
    end
    csr_expect(AddrCtrl, 32'h0, "CTRL after core reset");
    expect_status(1'b0, 0, 0, "after core reset");
    run_case("edges", 1);

    // While frames stream and a configuration write is in flight
    reset_core();
    address = 8'h00;
    written = 32'h0;
    access = 0;
    fork
      run_case("frames", 2);
      begin
        wait (frames_started == 1);
        repeat (10) @(posedge cfg_clk);
        wait (csr_phase == PhaseRequested);
        repeat (1 + $urandom_range(2)) @(posedge cfg_clk);
        address = csr_addr;
        written = csr_wdata;
        access = csr_count;
        #(0.2 + $urandom_range(3000) / 1000.0);
        pulse_reset(ResetCore, 25.0);
      end
    join
    if (!abort_case) begin
      fail("core reset did not interrupt the case");
    end
    if (request_at_core_release && count_at_core_release == access) begin
      csr_expect(address, written & writable_bits(address), "write repeated after core reset");
    end else begin
      csr_expect(address, reset_value(address), "write completed before core reset");
    end
    csr_expect(AddrMode, 32'h0, "MODE after core reset");
    run_case("frames", 2);

    // Mid-frame at five consecutive cycles after a result, so that over the
    // pixel rhythm the reset meets every stage of a candidate's two beats
    for (int offset = 0; offset < 5; offset++) begin
      reset_core();
      fork
        run_case("edges", 1);
        begin
          wait (case_stage == 1 && result_count >= results_expected / 2);
          repeat (offset) @(posedge core_clk);
          #(0.1 + $urandom_range(700) / 1000.0);
          pulse_reset(ResetCore, 20.0);
        end
      join
      if (!abort_case) begin
        fail("core reset did not interrupt the case");
      end
    end

    // Register accesses at each phase
    reset_core();
    for (int delay = 0; delay < 13; delay++) begin
      access_under_reset(ResetCore, 1'b1, 1'b0, delay, 25.0);
      access_under_reset(ResetCore, 1'b0, 1'b0, delay, 25.0);
    end
    reset_core();
    run_case("edges", 1);
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [31:0] value;
    set_clean_stimulus();
    load_case("edges", 1);

    // Each phase of an access, with the request kept or dropped
    for (int delay = 0; delay < 12; delay++) begin
      access_under_reset(ResetCfg, 1'b1, delay % 2 == 1, delay, 25.0);
    end

    // A request in the first cfg_clk cycle after the reset
    value = $urandom & 32'hFFFF;
    pulse_reset(ResetCfg, 20.0);
    csr_write(AddrMask + 8'd1, value);
    csr_expect(AddrMask + 8'd1, value, "write just after cfg_rst_n");

    // A request raised during cfg_rst_n, at four release phases
    for (int phase = 0; phase < 4; phase++) begin
      request_across_cfg_reset(0.2 + phase * 0.9 + $urandom_range(500) / 1000.0);
    end

    // cfg_rst_n with a read in flight leaves the frame running
    fork
      run_case("edges", 1);
      begin
        wait (case_stage == 1 && result_count >= results_expected / 3);
        fork
          begin
            csr_read(AddrId, data);
          end
          begin
            wait (csr_phase == PhaseRequested);
            repeat ($urandom_range(5)) @(posedge cfg_clk);
            #(0.1 + $urandom_range(3800) / 1000.0);
            pulse_reset(ResetCfg, 25.0);
          end
        join
        if (data !== IdValue) begin
          fail($sformatf("ID reads %h across cfg_rst_n", data));
        end
      end
    join
    if (abort_case) begin
      fail("the case was dropped by cfg_rst_n");
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    set_clean_stimulus();
    load_case("edges", 1);
    for (int kind = ResetCore; kind <= ResetBoth; kind++) begin
      for (int delay = 0; delay < 13; delay++) begin
        access_under_reset(kind, 1'b1, 1'b0, delay, 20.0);
        if (kind == ResetCore) begin
          access_under_reset(kind, 1'b0, 1'b0, delay, 20.0);
        end else begin
          access_under_reset(kind, 1'b1, 1'b1, delay, 20.0);
        end
      end
    end

    // A request in the first cfg_clk cycle after both resets
    value = $urandom & 32'hFFFF;
    pulse_reset(ResetBoth, 20.0);
    csr_write(AddrMask + 8'd2, value);
    csr_expect(AddrMask + 8'd2, value, "write just after both resets");
    reset_core();
    run_case("edges", 1);
  endtask

  // Random traffic, then a minimum-length reset of a random kind at a random
  // time with a write in flight. Only core reset drops the frame.
  task automatic test_reset_random();
    int iterations;
    int kind;
    int wait_cycles;
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 3;
    end
    for (int i = 0; i < iterations; i++) begin
      kind = i < 3 ? i + 1 : $urandom_range(1, 3);
      wait_cycles = $urandom_range(200, 2500);
      set_random_stimulus();
      reset_core();
      fork
        run_case("edges", 1);
        begin
          wait (case_stage == 1);
          repeat (wait_cycles) @(posedge core_clk);
          access_under_reset(kind, 1'b1, $urandom_range(1) == 1, $urandom_range(12), 20.0);
        end
      join
      if ((kind & ResetCore) != 0) begin
        reset_core();
        run_case("edges", 1);
      end
    end
  endtask

  task automatic test_registers();
    logic [7:0]  addresses [$];
    logic [7:0]  address;
    logic [31:0] written [256];
    logic [31:0] expected;
    int          waited;
    set_clean_stimulus();

    // Every listed address, the edges of the gaps and a random sample of the
    // rest, because a full sweep of 256 costs too much run time
    for (int a = 0; a < 256; a++) begin
      if (a <= 'h0E || a == 'h3F || (a >= 'h40 && a <= 'h80) || a == 'hFF || $urandom_range(15) == 0) begin
        addresses.push_back(8'(a));
      end
    end

    // Reset values
    foreach (addresses[i]) begin
      csr_expect(addresses[i], reset_value(addresses[i]), "reset value");
    end

    // Write, ENABLE left clear, then read back
    foreach (addresses[i]) begin
      address = addresses[i];
      written[address] = $urandom;
      if (address == AddrCtrl) begin
        written[address][0] = 1'b0;
      end
      if (address == AddrStatus) begin
        written[address][1] = 1'b1;
      end
      csr_write(address, written[address]);
    end
    foreach (addresses[i]) begin
      address = addresses[i];
      expected = address == AddrId ? IdValue : written[address] & writable_bits(address);
      csr_expect(address, expected, "read-back");
    end

    // ENABLE opens the three streams and sets BUSY, and clearing it during
    // the frame leaves the frame running
    streams_closed_expected = 1'b0;
    csr_write(AddrCtrl, 32'h1);
    waited = 0;
    while (!(s_axis_ref_tready && s_axis_tgt_tready && s_axis_field_tready)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100) begin
        fail("ENABLE did not open the three input streams");
      end
    end
    csr_expect(AddrCtrl, 32'h1, "CTRL after ENABLE");
    expect_status(1'b1, 0, 0, "frame started without data");
    csr_write(AddrCtrl, 32'h0);
    expect_status(1'b1, 0, 0, "ENABLE cleared during a frame");
    reset_core();
    expect_status(1'b0, 0, 0, "core reset during a frame");
    for (int a = 0; a < 16; a++) begin
      csr_expect(8'(a), reset_value(8'(a)), "value after core reset");
    end
    csr_expect(AddrWeight + 8'd17, 32'd63, "value after core reset");

    // cfg_rst_n alone keeps the configuration
    csr_write(AddrHeight, 32'd77);
    pulse_reset(ResetCfg, 20.0);
    csr_expect(AddrHeight, 32'd77, "HEIGHT after cfg_rst_n");

    // LINE_ERROR from each pixel stream, kept until written with bit 1
    for (int fault = 1; fault <= 4; fault++) begin
      reset_core();
      tlast_fault = fault;
      run_case("edges", 1);
      csr_write(AddrStatus, 32'hFFFF_FFFD);
      expect_status(1'b0, frame_count, 1, "LINE_ERROR after a write without bit 1");
      csr_write(AddrStatus, 32'h2);
      expect_status(1'b0, frame_count, 0, "LINE_ERROR after clearing");
    end
    tlast_fault = 0;

    // A WIDTH below 16 runs as 16
    reset_core();
    clamped_width = 1'b1;
    run_case("edges", 1);
    clamped_width = 1'b0;
  endtask

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 3000.0;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
  end

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = run_seed();
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($urandom(seed));
    #0;
    $display("test %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.1f ns at +%0.3f ns", test_name, seed,
             core_period_ns, cfg_period_ns, cfg_phase_ns);

    // Power-on reset with both clocks running
    #10.0;
    checks_on = 1'b1;
    #(20.0 + $urandom_range(4000) / 1000.0);
    reset_low_ns = $realtime;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    case (test_name)
      "workload": test_workload();
      "cases": test_cases("edges,slanted,frames", 1'b0);
      "wide": begin
        // WIDTH written above 1920, which must run as 1920
        clamped_width = 1'b1;
        test_cases("wide", 1'b0);
      end
      "stress": test_cases("refchange,limits,flow", 1'b1);
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "reset_sweep": test_reset_sweep();
      "reset_random": test_reset_random();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (reset_low_ns * 2.0 >= $realtime) begin
      fail($sformatf("resets were low for %0.0f of %0.0f ns", reset_low_ns, $realtime));
    end
    $display("%0d cycles, %0.1f us", cycle, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
