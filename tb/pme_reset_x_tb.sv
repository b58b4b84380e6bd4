// Four-state check that no output of pme_top is unknown after reset.
// Both clocks run and every input sits at an idle value while the resets are
// held for 30 ns and released. From the end of the minimum reset of 20 ns we
// sample every output at each falling edge of either clock, and the result
// beat's payload (tdata, tlast and tuser) only while its tvalid is high.
`timescale 1ns/1ps

module pme_reset_x_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real CFG_PERIOD = 4.0;
  localparam real CFG_PHASE = 1.3;
  localparam real RESET_HOLD = 30.0;
  localparam real MIN_RESET = 20.0;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic [63:0]  s_axis_ref_tdata = '0;
  logic         s_axis_ref_tvalid = 1'b0;
  logic         s_axis_ref_tready;
  logic         s_axis_ref_tlast = 1'b0;
  logic         s_axis_ref_tuser = 1'b0;
  logic [63:0]  s_axis_tgt_tdata = '0;
  logic         s_axis_tgt_tvalid = 1'b0;
  logic         s_axis_tgt_tready;
  logic         s_axis_tgt_tlast = 1'b0;
  logic         s_axis_tgt_tuser = 1'b0;
  logic [127:0] s_axis_field_tdata = '0;
  logic         s_axis_field_tvalid = 1'b0;
  logic         s_axis_field_tready;
  logic         s_axis_field_tlast = 1'b0;
  logic         s_axis_field_tuser = 1'b0;
  logic [127:0] m_axis_field_tdata;
  logic         m_axis_field_tvalid;
  logic         m_axis_field_tready = 1'b1;
  logic         m_axis_field_tlast;
  logic         m_axis_field_tuser;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;
  logic         csr_ack;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  pme_top dut (.*);

  // clocks
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // resets
  // +skip_reset=cfg holds cfg_rst_n high from time 0, so the register port
  // never sees its own reset. It is the bad case, and the run must fail.
  string skip_reset = "";
  int cycles = 200;
  real release_time;
  real stop_time;

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    void'($value$plusargs("cycles=%d", cycles));
    if (skip_reset == "cfg") begin
      cfg_rst_n = 1'b1;
      $display("bad case: cfg_rst_n is never asserted");
    end else if (skip_reset != "") begin
      $display("RESET_X FAIL: unknown +skip_reset=%s", skip_reset);
      $error("unknown plusarg value");
      $finish;
    end
    #(RESET_HOLD);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    release_time = $realtime;
    stop_time = release_time + cycles * CORE_PERIOD;
  end

  // output samples
  // The payload comes from the output FIFO's storage, which has no reset.
  // Its unknown samples while tvalid is low are counted, not failed.
  int samples = 0;
  int payload_samples = 0;
  int idle_payload_unknown = 0;
  int unknown = 0;
  string first_unknown[string];
  bit checking = 1'b0;

  initial #(MIN_RESET) checking = 1'b1;

  task automatic sample(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = $sformatf("%0.3f ns", $realtime);
        $display("X: %s = %h at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  task automatic sample_outputs();
    sample("s_axis_ref_tready", s_axis_ref_tready);
    sample("s_axis_tgt_tready", s_axis_tgt_tready);
    sample("s_axis_field_tready", s_axis_field_tready);
    sample("m_axis_field_tvalid", m_axis_field_tvalid);
    sample("csr_rdata", csr_rdata);
    sample("csr_ack", csr_ack);
    sample("scan_out", scan_out);
    if (m_axis_field_tvalid === 1'b1) begin
      sample("m_axis_field_tdata", m_axis_field_tdata);
      sample("m_axis_field_tlast", m_axis_field_tlast);
      sample("m_axis_field_tuser", m_axis_field_tuser);
      payload_samples++;
    end else if ($isunknown({m_axis_field_tdata, m_axis_field_tlast, m_axis_field_tuser})) begin
      idle_payload_unknown++;
    end
    samples++;
  endtask

  always @(negedge core_clk) if (checking) sample_outputs();
  always @(negedge cfg_clk) if (checking) sample_outputs();

  // verdict
  initial begin
    wait (stop_time > 0.0);
    #(stop_time - $realtime);
    $display("window: %0.3f ns to %0.3f ns, reset released at %0.3f ns, %0d cycles of core_clk after it",
             MIN_RESET, $realtime, release_time, cycles);
    $display("samples: %0d of 7 outputs, %0d of the result payload with tvalid high",
             samples, payload_samples);
    $display("payload unknown while tvalid low (allowed): %0d of %0d samples",
             idle_payload_unknown, samples - payload_samples);
    if (unknown == 0 && samples > 0) begin
      $display("RESET_X PASS: no output unknown in %0d samples", samples);
    end else begin
      foreach (first_unknown[name]) begin
        $display("unknown output: %s, first at %s", name, first_unknown[name]);
      end
      $display("RESET_X FAIL: %0d unknown samples over %0d outputs", unknown, first_unknown.num());
      $error("an output is unknown after reset");
    end
    $finish;
  end

endmodule
