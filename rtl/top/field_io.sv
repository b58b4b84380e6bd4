// Field input and output FIFOs
module field_io (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [10:0]  width,
  input  logic [10:0]  height,
  input  logic         frame_start,

  input  logic [127:0] s_axis_field_tdata,
  input  logic         s_axis_field_tvalid,
  output logic         s_axis_field_tready,
  input  logic         s_axis_field_tlast,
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
  input  logic [127:0] res_data,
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
  logic        in_frame_end;
  logic [95:0] in_entry [2];
  logic [1:0]  in_count;
  logic [1:0]  in_count_next;

  assign in_take      = s_axis_field_tvalid && in_ready && rst_n;
  assign in_store     = in_take && !(in_seeking && !s_axis_field_tuser);
  assign in_frame_end = in_column == width - 11'd1 && in_row == height - 11'd1;

  assign in_count_next = in_count + 2'(in_store) - 2'(field_pop);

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
      in_ready <= in_open && !(in_store && in_frame_end) && in_count_next != 2'd2;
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

  // two entries, head in entry 0
  always_ff @(posedge core_clk) begin
    if (field_pop) begin
      in_entry[0] <= in_store && in_count == 2'd1 ? s_axis_field_tdata[95:0] : in_entry[1];
      if (in_store) begin
        in_entry[1] <= s_axis_field_tdata[95:0];
      end
    end else if (in_store) begin
      if (in_count == 2'd0) begin
        in_entry[0] <= s_axis_field_tdata[95:0];
      end else begin
        in_entry[1] <= s_axis_field_tdata[95:0];
      end
    end
  end

  assign s_axis_field_tready = in_ready && rst_n;
  assign field_valid         = in_count != 2'd0;
  assign field_hyp           = in_entry[0];

  // field output

  // Flags bits [127:116] are always zero, so they are not stored.
  localparam int ENTRY_BITS = 118;

  logic [ENTRY_BITS-1:0] out_entry [16];
  logic [3:0]            out_write_pointer;
  logic [3:0]            out_read_pointer;
  logic [4:0]            out_count;
  logic [4:0]            out_count_next;
  logic                  out_pop;
  logic [ENTRY_BITS-1:0] out_head;

  assign out_pop        = m_axis_field_tvalid && m_axis_field_tready;
  assign out_count_next = out_count + 5'(res_valid) - 5'(out_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_write_pointer <= '0;
      out_read_pointer  <= '0;
      out_count         <= '0;
      res_free          <= 5'd16;
    end else begin
      if (res_valid) begin
        out_write_pointer <= out_write_pointer + 4'd1;
      end
      if (out_pop) begin
        out_read_pointer <= out_read_pointer + 4'd1;
      end
      out_count <= out_count_next;
      res_free  <= 5'd16 - out_count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (res_valid) begin
      out_entry[out_write_pointer] <= {res_line_last, res_first, res_data[115:0]};
    end
  end

  assign out_head = out_entry[out_read_pointer];

  assign m_axis_field_tvalid = out_count != 5'd0 && rst_n;
  assign m_axis_field_tdata  = {12'd0, out_head[115:0]};
  assign m_axis_field_tuser  = out_head[116];
  assign m_axis_field_tlast  = out_head[117];

endmodule
