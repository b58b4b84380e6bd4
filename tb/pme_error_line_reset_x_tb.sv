// Four-state reset run of the metal ECO top: ERROR_LINE's spare flops and a read of it after both resets
`timescale 1ns/1ps

module pme_error_line_reset_x_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real CFG_PERIOD = 4.0;
  localparam real CFG_PHASE = 1.3;
  localparam real RESET_HOLD = 30.0;
  localparam int  SETTLE_CYCLES = 20;
  localparam int  ACK_TIMEOUT = 50;
  localparam real WATCHDOG = 2000.0;
  localparam int  MAX_FLOPS = 64;
  localparam logic [7:0]  ERROR_LINE = 8'h07;
  localparam logic [31:0] ERROR_LINE_BITS = 32'h0000_37FF;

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

  // spare flops of ERROR_LINE (spare_flop_values is written from spares.rpt)
  logic [MAX_FLOPS-1:0] flop_value;
  spare_flop_values u_flops (.value(flop_value));

  int    flops = 0;
  string names [MAX_FLOPS];
  int    faults = 0;

  initial begin
    if (!$value$plusargs("spare_flops=%d", flops) || flops < 1 || flops > MAX_FLOPS) begin
      $display("ERROR_LINE_X FAIL: no +spare_flops or a count out of range");
      $error("no spare flops");
      $finish;
    end
    for (int flop = 0; flop < flops; flop++) begin
      if (!$value$plusargs($sformatf("spare_flop_%0d=%%s", flop), names[flop])) begin
        $display("ERROR_LINE_X FAIL: no +spare_flop_%0d", flop);
        $error("no spare flop name");
        $finish;
      end
    end
  end

  // clocks
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  task automatic check_flops(string when);
    int unknown;

    unknown = 0;
    for (int flop = 0; flop < flops; flop++) begin
      if (flop_value[flop] !== 1'b0 && flop_value[flop] !== 1'b1) begin
        unknown++;
        $display("unknown flop %s: QN %b %s", names[flop], flop_value[flop], when);
      end
    end
    $display("flops %s: %0d of %0d known", when, flops - unknown, flops);
    faults += unknown;
  endtask

  // Four-phase read on cfg_clk, driven and sampled at falling edges
  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output bit acknowledged);
    int waited;

    acknowledged = 1'b0;
    data = 'x;
    @(negedge cfg_clk);
    csr_we = 1'b0;
    csr_addr = address;
    csr_req = 1'b1;
    for (waited = 0; waited < ACK_TIMEOUT; waited++) begin
      @(negedge cfg_clk);
      if (csr_ack === 1'b1) begin
        acknowledged = 1'b1;
        data = csr_rdata;
        break;
      end
      if (csr_ack !== 1'b0) begin
        $display("csr_ack is %b at %0.3f ns", csr_ack, $realtime);
        break;
      end
    end
    csr_req = 1'b0;
    for (waited = 0; acknowledged && csr_ack !== 1'b0 && waited < ACK_TIMEOUT; waited++) begin
      @(negedge cfg_clk);
    end
  endtask

  // resets, then the flops and a read of ERROR_LINE
  initial begin
    logic [31:0] data;
    bit          acknowledged;

    #(RESET_HOLD);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);
    repeat (SETTLE_CYCLES) @(negedge cfg_clk);
    check_flops("before the read");

    read_register(ERROR_LINE, data, acknowledged);
    if (!acknowledged) begin
      $display("no csr_ack for the read of ERROR_LINE in %0d cfg_clk cycles", ACK_TIMEOUT);
      faults++;
    end else if ($isunknown(data)) begin
      logic [31:0] unknown_bits;

      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        unknown_bits[bit_index] = data[bit_index] !== 1'b0 && data[bit_index] !== 1'b1;
      end
      $display("unknown read data: ERROR_LINE reads %h, unknown bits %h (ERROR_LINE's own %h)",
               data, unknown_bits, unknown_bits & ERROR_LINE_BITS);
      faults++;
    end else if (data !== 32'h0) begin
      $display("ERROR_LINE reads %h after core reset, expected 00000000", data);
      faults++;
    end else begin
      $display("ERROR_LINE reads %h at %0.3f ns", data, $realtime);
    end
    check_flops("after the read");

    if (faults == 0) begin
      $display("ERROR_LINE_X PASS: %0d spare flops known and ERROR_LINE reads %h after both resets", flops, data);
    end else begin
      $display("ERROR_LINE_X FAIL: %0d faults (each unknown flop counts at both checks)", faults);
      $error("a flop or the read of ERROR_LINE is unknown after reset");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("ERROR_LINE_X FAIL: no verdict in %0.0f ns", WATCHDOG);
    $error("watchdog");
    $finish;
  end

endmodule
