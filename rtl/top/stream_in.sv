// Pixel streams into the line buffers, line and frame sequencing
module stream_in (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        enable,
  // Widths are multiples of 8.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0] height,
  input  logic        frame_done,
  output logic        frame_start,
  output logic        frame_busy,
  output logic        line_error,

  input  logic [63:0] s_axis_ref_tdata,
  input  logic        s_axis_ref_tvalid,
  output logic        s_axis_ref_tready,
  input  logic        s_axis_ref_tlast,
  input  logic        s_axis_ref_tuser,

  input  logic [63:0] s_axis_tgt_tdata,
  input  logic        s_axis_tgt_tvalid,
  output logic        s_axis_tgt_tready,
  input  logic        s_axis_tgt_tlast,
  input  logic        s_axis_tgt_tuser,

  output logic        tgt_write,
  output logic [3:0]  tgt_write_line,
  output logic [7:0]  tgt_write_address,
  output logic [63:0] tgt_write_data,
  output logic        ref_write,
  output logic [3:0]  ref_write_line,
  output logic [7:0]  ref_write_address,
  output logic [63:0] ref_write_data,

  output logic [10:0] tgt_rows_ready,
  output logic [10:0] ref_rows_ready,
  input  logic [10:0] tgt_rows_done,
  input  logic [10:0] ref_rows_done
);

  // frame sequencing
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_busy  <= 1'b0;
    end else begin
      frame_start <= enable && !frame_busy && !frame_start;
      if (frame_start) begin
        frame_busy <= 1'b1;
      end else if (frame_done) begin
        frame_busy <= 1'b0;
      end
    end
  end

  // Stream 0 is the target, stream 1 the reference. They differ only in the
  // number of lines and in how far a stream may run ahead of its reader:
  // target row q once row q - 9 is done, reference row q once row q - 6 is.
  localparam logic [3:0]  LAST_LINE [2] = '{4'd15, 4'd9};
  localparam logic [11:0] AHEAD [2]     = '{12'd9, 12'd6};

  logic [63:0] tdata [2];
  logic        tvalid [2];
  logic        tlast [2];
  logic        tuser [2];
  logic [10:0] rows_done [2];

  assign tdata[0]     = s_axis_tgt_tdata;
  assign tvalid[0]    = s_axis_tgt_tvalid;
  assign tlast[0]     = s_axis_tgt_tlast;
  assign tuser[0]     = s_axis_tgt_tuser;
  assign rows_done[0] = tgt_rows_done;
  assign tdata[1]     = s_axis_ref_tdata;
  assign tvalid[1]    = s_axis_ref_tvalid;
  assign tlast[1]     = s_axis_ref_tlast;
  assign tuser[1]     = s_axis_ref_tuser;
  assign rows_done[1] = ref_rows_done;

  logic [7:0]  last_beat;
  logic [10:0] last_row;

  assign last_beat = width[10:3] - 8'd1;
  assign last_row  = height - 11'd1;

  logic        open [2];
  logic        seeking [2];
  logic        ready [2];
  logic [7:0]  beat [2];
  logic [10:0] row [2];
  logic [3:0]  line [2];
  logic        take [2];
  logic        drop [2];
  logic        store [2];
  logic        line_end [2];
  logic        row_allowed [2];
  logic        error [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      // tready falls with core reset at once, not a cycle later
      take[s]        = tvalid[s] && ready[s] && rst_n;
      drop[s]        = take[s] && seeking[s] && !tuser[s];
      store[s]       = take[s] && !drop[s];
      line_end[s]    = beat[s] == last_beat;
      row_allowed[s] = {1'b0, row[s]} < {1'b0, rows_done[s]} + AHEAD[s];
      error[s]       = store[s] && tlast[s] != line_end[s];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        open[s]    <= 1'b0;
        seeking[s] <= 1'b0;
        ready[s]   <= 1'b0;
      end else if (frame_start) begin
        open[s]    <= 1'b1;
        seeking[s] <= 1'b1;
        ready[s]   <= 1'b1;
      end else begin
        if (store[s]) begin
          seeking[s] <= 1'b0;
        end
        if (store[s] && line_end[s] && row[s] == last_row) begin
          open[s] <= 1'b0;
        end

        // Ready drops for one cycle after each line, so that the row check
        // always sees the row of the next beat.
        ready[s] <= open[s] && !(store[s] && line_end[s]) && row_allowed[s];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (frame_start) begin
        beat[s] <= '0;
        row[s]  <= '0;
        line[s] <= '0;
      end else if (store[s]) begin
        if (line_end[s]) begin
          beat[s] <= '0;
          row[s]  <= row[s] + 11'd1;
          line[s] <= line[s] == LAST_LINE[s] ? 4'd0 : line[s] + 4'd1;
        end else begin
          beat[s] <= beat[s] + 8'd1;
        end
      end
    end
  end

  assign s_axis_tgt_tready = ready[0] && rst_n;
  assign s_axis_ref_tready = ready[1] && rst_n;

  // registered write ports
  logic       write_row_end [2];
  logic [1:0] write;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write <= '0;
    end else begin
      write <= {store[1], store[0]};
    end
  end

  // These load in every cycle, because they are used only with write.
  always_ff @(posedge core_clk) begin
    tgt_write_line    <= line[0];
    tgt_write_address <= beat[0];
    tgt_write_data    <= tdata[0];
    write_row_end[0]  <= line_end[0];
    ref_write_line    <= line[1];
    ref_write_address <= beat[1];
    ref_write_data    <= tdata[1];
    write_row_end[1]  <= line_end[1];
  end

  assign tgt_write = write[0];
  assign ref_write = write[1];

  // rows written in this frame
  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_start) begin
      tgt_rows_ready <= '0;
      ref_rows_ready <= '0;
    end else begin
      if (write[0] && write_row_end[0]) begin
        tgt_rows_ready <= tgt_rows_ready + 11'd1;
      end
      if (write[1] && write_row_end[1]) begin
        ref_rows_ready <= ref_rows_ready + 11'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      line_error <= 1'b0;
    end else begin
      line_error <= error[0] || error[1];
    end
  end

endmodule
