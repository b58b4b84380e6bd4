// Register accesses cross from cfg_clk to core_clk by a four-phase handshake:
// a request flop with its holding flops on the cfg_clk side and a done flop on
// the core side, each seen by the other clock through a two-flop synchronizer.
// The registers live in core_clk, and the active set that the datapath uses is
// copied from them at frame start.
module csr (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  // No register is wider than 16 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  csr_rdata,
  output logic         csr_ack,

  input  logic         frame_start,
  input  logic         frame_busy,
  input  logic         line_error,
  input  logic         frame_done,

  output logic         enable,
  output logic         mode,
  output logic [10:0]  width,
  output logic [10:0]  height,
  output logic [11:0]  threshold,
  output logic [95:0]  masks,
  output logic [383:0] weights
);

  // cfg_clk side

  logic        core_running;
  logic        request;
  logic        done_seen;
  logic        take;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [15:0] hold_wdata;
  logic        done;
  logic [31:0] read_data;

  // core reset as cfg_clk sees it
  pme_sync2 u_core_reset_sync (
    .clk      (cfg_clk),
    .clear_n  (cfg_rst_n),
    .data_in  (rst_n),
    .data_out (core_running)
  );

  pme_sync2 u_done_sync (
    .clk      (cfg_clk),
    .clear_n  (cfg_rst_n),
    .data_in  (done),
    .data_out (done_seen)
  );

  // A new request also waits for the previous done to drain, or the stale
  // done_seen would acknowledge it at once.
  assign take = csr_req && !request && !csr_ack && !done_seen && core_running;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request   <= 1'b0;
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
    end else if (!core_running) begin
      // csr_rdata keeps the last read word through a core reset.
      request   <= 1'b0;
      csr_ack   <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (request && done_seen) begin
        request <= 1'b0;
      end

      if (request && done_seen) begin
        csr_ack <= 1'b1;
      end else if (csr_ack && !csr_req) begin
        csr_ack <= 1'b0;
      end

      if (request && done_seen && !hold_we) begin
        csr_rdata <= read_data;
      end
    end
  end

  // holding flops, sampled by the core only while request is high (no
  // register takes more than 16 bits)
  always_ff @(posedge cfg_clk) begin
    if (take) begin
      hold_we    <= csr_we;
      hold_addr  <= csr_addr;
      hold_wdata <= csr_wdata[15:0];
    end
  end

  // core_clk side

  logic request_seen;
  logic access;
  logic write;

  // Left without a clear: core reset holds done low, and the cfg_clk side
  // has dropped the request long before a legal core reset ends.
  pme_sync2 u_request_sync (
    .clk      (core_clk),
    .clear_n  (1'b1),
    .data_in  (request),
    .data_out (request_seen)
  );

  // No access is performed while the core is in reset. The request can stay
  // visible for a few cycles of a core reset, and an access then would
  // replace the held read data with reset values.
  assign access = rst_n && request_seen && !done;
  assign write  = access && hold_we;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (access) begin
      done <= 1'b1;
    end else if (!request_seen) begin
      done <= 1'b0;
    end
  end

  // configuration registers
  logic         enable_reg;
  logic         mode_reg;
  logic [10:0]  width_reg;
  logic [10:0]  height_reg;
  logic [11:0]  threshold_reg;
  logic [15:0]  mask_reg [6];
  logic [5:0]   weight_reg [64];
  logic         line_error_flag;
  logic [15:0]  frames;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable_reg    <= 1'b0;
      mode_reg      <= 1'b0;
      width_reg     <= 11'd1920;
      height_reg    <= 11'd1080;
      threshold_reg <= 12'hFFF;
    end else if (write) begin
      case (hold_addr)
        8'h01: enable_reg    <= hold_wdata[0];
        8'h03: mode_reg      <= hold_wdata[0];
        8'h04: width_reg     <= hold_wdata[10:0];
        8'h05: height_reg    <= hold_wdata[10:0];
        8'h06: threshold_reg <= hold_wdata[11:0];
        default: ;
      endcase
    end
  end

  // Masks and weights have a clock gate each, which also opens in reset, so
  // all of them share one data bus that carries the reset value in reset.
  logic [15:0] mask_data;
  logic [5:0]  weight_data;

  assign mask_data   = rst_n ? hold_wdata : 16'd0;
  assign weight_data = rst_n ? hold_wdata[5:0] : 6'd63;

  for (genvar i = 0; i < 6; i++) begin : g_mask
    logic        mask_clk;
    logic [15:0] value;

    pme_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!rst_n || (write && hold_addr == 8'h08 + 8'(i))),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      value <= mask_data;
    end

    assign mask_reg[i] = value;
  end

  for (genvar i = 0; i < 64; i++) begin : g_weight
    logic       weight_clk;
    logic [5:0] value;

    pme_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!rst_n || (write && hold_addr == 8'h40 + 8'(i))),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      value <= weight_data;
    end

    assign weight_reg[i] = value;
  end

  // status
  logic clear_line_error;

  assign clear_line_error = write && hold_addr == 8'h02 && hold_wdata[1];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      line_error_flag <= 1'b0;
      frames          <= '0;
    end else begin
      // a new error wins over a clear in the same cycle
      if (line_error) begin
        line_error_flag <= 1'b1;
      end else if (clear_line_error) begin
        line_error_flag <= 1'b0;
      end

      if (frame_done) begin
        frames <= frames + 16'd1;
      end
    end
  end

  // read data, held for the cfg_clk side
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    case (hold_addr)
      8'h00: register_value = 32'h504D4501;
      8'h01: register_value[0] = enable_reg;
      8'h02: register_value = {frames, 14'd0, line_error_flag, frame_busy};
      8'h03: register_value[0] = mode_reg;
      8'h04: register_value[10:0] = width_reg;
      8'h05: register_value[10:0] = height_reg;
      8'h06: register_value[11:0] = threshold_reg;
      8'h08: register_value[15:0] = mask_reg[0];
      8'h09: register_value[15:0] = mask_reg[1];
      8'h0A: register_value[15:0] = mask_reg[2];
      8'h0B: register_value[15:0] = mask_reg[3];
      8'h0C: register_value[15:0] = mask_reg[4];
      8'h0D: register_value[15:0] = mask_reg[5];
      default: begin
        if (hold_addr[7:6] == 2'b01) begin
          register_value[5:0] = weight_reg[hold_addr[5:0]];
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (access && !hold_we) begin
      read_data <= register_value;
    end
  end

  // active set, copied at frame start
  logic [10:0] width_aligned;
  logic [10:0] width_clamped;
  logic [10:0] height_clamped;
  logic        active_clk;

  assign width_aligned  = {width_reg[10:3], 3'b000};
  assign width_clamped  = width_aligned < 11'd16 ? 11'd16 : (width_aligned > 11'd1920 ? 11'd1920 : width_aligned);
  assign height_clamped = height_reg < 11'd16 ? 11'd16 : height_reg;

  // The active set has no reset of its own. It also copies in every reset
  // cycle, and the reset synchronizer gives at least two, so it holds the
  // reset values from the second one on.
  pme_clock_gate u_active_gate (
    .clk         (core_clk),
    .enable      (frame_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    mode      <= mode_reg;
    width     <= width_clamped;
    height    <= height_clamped;
    threshold <= threshold_reg;
    for (int i = 0; i < 6; i++) begin
      masks[16*i +: 16] <= mask_reg[i];
    end
    for (int i = 0; i < 64; i++) begin
      weights[6*i +: 6] <= weight_reg[i];
    end
  end

  assign enable = enable_reg;

endmodule
