// Field input and output FIFOs
// The input side holds two field beats for the window loader, counting the
// one in its input register. The output side
// is a seven-entry FIFO behind an output register, so every m_axis_field
// output comes straight from a flop at the west edge. res_free counts both.
module field_io (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [10:0]  width,
  input  logic [10:0]  height,
  input  logic         frame_start,

  // Only the hypothesis bits are used, and tlast is not needed to count beats.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] s_axis_field_tdata,
  input  logic         s_axis_field_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axis_field_tvalid,
  output logic         s_axis_field_tready,
  input  logic         s_axis_field_tuser,

  output logic [127:0] m_axis_field_tdata,
  output logic         m_axis_field_tvalid,
  input  logic         m_axis_field_tready,
  output logic         m_axis_field_tlast,
  output logic         m_axis_field_tuser,

  output logic         field_valid,
  output logic [95:0]  field_hyp,
  input  logic         field_pop,

  input  logic         res_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] res_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         res_first,
  input  logic         res_line_last,
  output logic [4:0]   res_free
);

  // field input

  logic        in_open;
  logic        in_seeking;
  logic        in_ready;
  logic [10:0] in_column;
  logic [10:0] in_row;
  logic        in_take;
  logic        in_store;
  logic        in_pending;
  logic [95:0] in_data;
  logic        in_frame_end;
  logic [95:0] in_head;
  logic [95:0] in_tail;
  logic [1:0]  in_count;
  logic [1:0]  in_count_next;
  logic [1:0]  in_load;

  assign in_take      = s_axis_field_tvalid && in_ready && rst_n;
  assign in_store     = in_take && !(in_seeking && !s_axis_field_tuser);
  assign in_frame_end = in_column == width - 11'd1 && in_row == height - 11'd1;

  assign in_count_next = in_count + 2'(in_pending) - 2'(field_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_open    <= 1'b0;
      in_seeking <= 1'b0;
      in_ready   <= 1'b0;
      in_count   <= '0;
    end else if (frame_start) begin
      in_open    <= 1'b1;
      in_seeking <= 1'b1;
      in_ready   <= 1'b1;
      in_count   <= '0;
    end else begin
      if (in_store) begin
        in_seeking <= 1'b0;
      end
      if (in_store && in_frame_end) begin
        in_open <= 1'b0;
      end
      in_ready <= in_open && !(in_store && in_frame_end) && 3'(in_count_next) + 3'(in_store) < 3'd2;
      in_count <= in_count_next;
    end
  end

  // beat position within the frame
  always_ff @(posedge core_clk) begin
    if (frame_start) begin
      in_column <= '0;
      in_row    <= '0;
    end else if (in_store) begin
      if (in_column == width - 11'd1) begin
        in_column <= '0;
        in_row    <= in_row + 11'd1;
      end else begin
        in_column <= in_column + 11'd1;
      end
    end
  end

  // input register
  // A taken beat waits here for a cycle before it goes into the FIFO, so the
  // stream's data meets no logic before a flop.
  always_ff @(posedge core_clk) begin
    if (!rst_n || frame_start) begin
      in_pending <= 1'b0;
    end else begin
      in_pending <= in_store;
    end
  end

  logic in_data_clk;

  pme_clock_gate u_in_data_gate (
    .clk         (core_clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (in_data_clk)
  );

  always_ff @(posedge in_data_clk) begin
    in_data <= s_axis_field_tdata[95:0];
  end

  // two entries, the head and the tail
  assign in_load[0] = field_pop || (in_pending && in_count == 2'd0);
  assign in_load[1] = in_pending;

  logic in_head_clk;
  logic in_tail_clk;

  pme_clock_gate u_in_head_gate (
    .clk         (core_clk),
    .enable      (in_load[0]),
    .test_enable (scan_en),
    .gated_clk   (in_head_clk)
  );

  pme_clock_gate u_in_tail_gate (
    .clk         (core_clk),
    .enable      (in_load[1]),
    .test_enable (scan_en),
    .gated_clk   (in_tail_clk)
  );

  always_ff @(posedge in_head_clk) begin
    in_head <= field_pop && !(in_pending && in_count == 2'd1) ? in_tail : in_data;
  end

  always_ff @(posedge in_tail_clk) begin
    in_tail <= in_data;
  end

  assign s_axis_field_tready = in_ready && rst_n;
  assign field_valid         = in_count != 2'd0;
  assign field_hyp           = in_head;

  // field output

  // Flag bits [127:116] are always zero, so they are not stored.
  localparam int ENTRY_BITS = 118;
  localparam int ENTRIES    = 7;
  localparam logic [4:0] CAPACITY = 5'(ENTRIES + 1);

  logic [ENTRY_BITS-1:0] out_entry [ENTRIES];
  logic [2:0]            out_write_pointer;
  logic [2:0]            out_read_pointer;
  logic [2:0]            out_stored;
  logic [3:0]            out_count;
  logic [3:0]            out_count_next;
  logic                  out_valid;
  logic [ENTRY_BITS-1:0] out_next_head;
  logic [ENTRY_BITS-1:0] out_head;
  logic                  out_pop;
  logic                  out_load;

  assign out_pop        = out_valid && m_axis_field_tready;
  assign out_load       = out_stored != 3'd0 && (!out_valid || m_axis_field_tready);
  assign out_count_next = out_count + 4'(res_valid) - 4'(out_pop);

  // res_free counts the FIFO and the output register together. A winner
  // written in cycle t is in out_count from t + 1, when the generator stops
  // counting it as in flight.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_write_pointer <= '0;
      out_read_pointer  <= '0;
      out_stored        <= '0;
      out_count         <= '0;
      out_valid         <= 1'b0;
      res_free          <= CAPACITY;
    end else begin
      if (res_valid) begin
        out_write_pointer <= out_write_pointer == 3'(ENTRIES - 1) ? 3'd0 : out_write_pointer + 3'd1;
      end
      if (out_load) begin
        out_read_pointer <= out_read_pointer == 3'(ENTRIES - 1) ? 3'd0 : out_read_pointer + 3'd1;
      end
      out_stored <= out_stored + 3'(res_valid) - 3'(out_load);
      out_count  <= out_count_next;
      out_valid  <= out_load || (out_valid && !m_axis_field_tready);
      res_free   <= CAPACITY - {1'b0, out_count_next};
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_out_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    pme_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (res_valid && out_write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {res_line_last, res_first, res_data[115:0]};
    end

    assign out_entry[i] = entry;
  end

  // output register
  logic out_head_clk;

  pme_clock_gate u_out_head_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_head_clk)
  );

  always_comb begin
    out_next_head = out_entry[0];
    for (int i = 1; i < ENTRIES; i++) begin
      if (out_read_pointer == 3'(i)) begin
        out_next_head = out_entry[i];
      end
    end
  end

  always_ff @(posedge out_head_clk) begin
    out_head <= out_next_head;
  end

  assign m_axis_field_tvalid = out_valid && rst_n;
  assign m_axis_field_tdata  = {12'd0, out_head[115:0]};
  assign m_axis_field_tuser  = out_head[116];
  assign m_axis_field_tlast  = out_head[117];

endmodule
