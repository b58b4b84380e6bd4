// Reads of each SRAM whose word is never used, on the RTL only
`timescale 1ns/1ps

// One SRAM's reads against the loads of the register behind it. A read's word
// sits at rd_out until the macro's next access, so it is taken when that
// register loads at a later edge up to and including that access. A read
// still waiting at the end of the run counts as untaken. An untaken read is a
// reset read when its unit was in reset in any cycle from the read up to the
// macro's next access, and an other read if not.
module pme_sram_word (
  input logic core_clk,
  input logic core_rst_n,
  input logic ce,
  input logic we,
  input logic load,
  input logic reset
);

  logic   counting = 1'b0;
  logic   waiting = 1'b0;
  logic   waiting_reset = 1'b0;
  longint reads = 0;
  longint untaken = 0;
  longint reset_reads = 0;
  longint other_reads = 0;

  always @(posedge core_clk) begin
    if ($sampled(core_rst_n) === 1'b1) begin
      counting = 1'b1;
    end
    if (counting) begin
      if ($sampled(load) === 1'b1) begin
        waiting = 1'b0;
      end
      if (waiting && $sampled(reset) !== 1'b0) begin
        waiting_reset = 1'b1;
      end
      if ($sampled(ce) === 1'b1) begin
        if (waiting) begin
          untaken++;
          if (waiting_reset) begin
            reset_reads++;
          end else begin
            other_reads++;
          end
        end
        waiting = $sampled(we) !== 1'b1;
        waiting_reset = $sampled(reset) !== 1'b0;
        if (waiting) begin
          reads++;
        end
      end
    end
  end

  // with the read still waiting at the end
  function automatic longint all_untaken();
    return untaken + longint'(waiting);
  endfunction

  function automatic longint all_reset();
    return reset_reads + longint'(waiting && waiting_reset);
  endfunction

  function automatic longint all_other();
    return other_reads + longint'(waiting && !waiting_reset);
  endfunction

endmodule

// Every SRAM of the top. A line's data register loads through its own clock
// gate. The row store's word goes to the generator's above_next through the
// read_slot multiplexer, and the next issue takes it for that pixel and the
// two after it, or after a row's last pixel for the next row's first. So a
// word taken in the first row of a frame (but at its last pixel) or at the
// frame's last pixel is unneeded, and one that above_next drops for the next
// read before any issue is dropped.
//
// Each unused read is put into one class by what happened to its word:
// reset (the unit was in reset before the word was taken or used), first
// row, last pixel, frame end (dropped after the frame's last issue) or other.
module pme_sram_use (
  input logic core_clk,
  input logic core_rst_n,
  input logic rst_n
);

  string top;

  initial begin
    top = $sformatf("%m");
    for (int i = top.len() - 1; i > 0; i--) begin
      if (top[i] == ".") begin
        top = top.substr(0, i - 1);
        break;
      end
    end
  end

  // data register loads of the lines
  logic [15:0] target_load;
  logic [9:0]  reference_load;

  for (genvar line = 0; line < 16; line++) begin : g_target_load
    assign target_load[line] = u_line_buffer.g_target_data[line].u_data_gate.enable;
  end

  for (genvar line = 0; line < 10; line++) begin : g_reference_load
    assign reference_load[line] = u_line_buffer.g_reference_data[line].u_data_gate.enable;
  end

  // line SRAMs, in the slots of line_buffer
  for (genvar slot = 0; slot < 26; slot++) begin : g_slot
    int line;

    if (slot % 13 >= 2 && slot % 13 < 10) begin : g_target
      initial line = u_line_buffer.g_macro[slot].g_target.LINE;

      pme_sram_word u_word (
        .core_clk,
        .core_rst_n,
        .ce    (u_line_buffer.g_macro[slot].g_target.u_sram.u_ram.ce_in),
        .we    (u_line_buffer.g_macro[slot].g_target.u_sram.u_ram.we_in),
        .load  (target_load[line]),
        .reset (!rst_n)
      );

      final begin
        $display("SRAM_USE %s.u_line_buffer.g_macro[%0d].g_target.u_sram.u_ram reads=%0d untaken=%0d reset=%0d other=%0d",
                 top, slot, u_word.reads, u_word.all_untaken(), u_word.all_reset(), u_word.all_other());
      end
    end else begin : g_reference
      initial line = u_line_buffer.g_macro[slot].g_reference.LINE;

      pme_sram_word u_word (
        .core_clk,
        .core_rst_n,
        .ce    (u_line_buffer.g_macro[slot].g_reference.u_sram.u_ram.ce_in),
        .we    (u_line_buffer.g_macro[slot].g_reference.u_sram.u_ram.we_in),
        .load  (reference_load[line]),
        .reset (!rst_n)
      );

      final begin
        $display("SRAM_USE %s.u_line_buffer.g_macro[%0d].g_reference.u_sram.u_ram reads=%0d untaken=%0d reset=%0d other=%0d",
                 top, slot, u_word.reads, u_word.all_untaken(), u_word.all_reset(), u_word.all_other());
      end
    end
  end

  // row store words in the generator
  typedef enum int {Reset, FirstRow, LastPixel, FrameEnd, Other} unused_t;

  logic   counting = 1'b0;
  logic   frame_end = 1'b0;
  int     holder = -1;
  logic   holder_reset;
  logic   holder_frame_end;
  longint dropped [4] = '{default: 0};
  longint unneeded [4] = '{default: 0};
  longint unused [4][5] = '{default: '{default: 0}};

  function automatic unused_t dropped_class();
    return holder_reset ? Reset : holder_frame_end ? FrameEnd : Other;
  endfunction

  always @(posedge core_clk) begin
    if ($sampled(core_rst_n) === 1'b1) begin
      counting = 1'b1;
    end
    if (counting) begin
      if ($sampled(u_hyp_gen.enable_reset_n) !== 1'b1) begin
        frame_end = 1'b0;
        if (holder >= 0) begin
          holder_reset = 1'b1;
        end
      end

      if ($sampled(u_hyp_gen.issue) === 1'b1) begin
        if (holder >= 0) begin
          if ($sampled(u_hyp_gen.px_last) === 1'b1) begin
            unneeded[holder]++;
            unused[holder][LastPixel]++;
          end else if ($sampled(u_hyp_gen.px_y) == 11'd0
                       && $sampled(u_hyp_gen.px_x) != $sampled(u_hyp_gen.last_column)) begin
            unneeded[holder]++;
            unused[holder][FirstRow]++;
          end
          holder = -1;
        end
        frame_end = $sampled(u_hyp_gen.px_last) === 1'b1;
      end

      if ($sampled(u_hyp_gen.u_above_gate.enable) === 1'b1) begin
        if (holder >= 0) begin
          dropped[holder]++;
          unused[holder][dropped_class()]++;
        end
        holder = int'($sampled(u_row_store.read_slot[2:1]));
        holder_reset = $sampled(u_hyp_gen.enable_reset_n) !== 1'b1;
        holder_frame_end = frame_end;
      end
    end
  end

  // row store SRAMs
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic load;

    assign load = u_hyp_gen.u_above_gate.enable && u_row_store.read_slot[2:1] == 2'(bank);

    pme_sram_word u_word (
      .core_clk,
      .core_rst_n,
      .ce    (u_row_store.g_bank[bank].u_sram.u_ram.ce_in),
      .we    (u_row_store.g_bank[bank].u_sram.u_ram.we_in),
      .load  (load),
      .reset (!u_hyp_gen.enable_reset_n)
    );

    // A word still in above_next at the end is dropped.
    final begin
      longint left [5];
      for (int i = 0; i < 5; i++) begin
        left[i] = unused[bank][i];
      end
      if (holder == bank) begin
        left[dropped_class()]++;
      end
      $display("SRAM_USE %s.u_row_store.g_bank[%0d].u_sram.u_ram %s", top, bank,
               $sformatf("reads=%0d untaken=%0d dropped=%0d unneeded=%0d reset=%0d first_row=%0d last_pixel=%0d frame_end=%0d other=%0d",
                         u_word.reads, u_word.all_untaken(), dropped[bank] + longint'(holder == bank), unneeded[bank],
                         u_word.all_reset() + left[Reset], left[FirstRow], left[LastPixel], left[FrameEnd],
                         u_word.all_other() + left[Other]));
    end
  end

endmodule

bind pme_top pme_sram_use u_sram_use (
  .core_clk,
  .core_rst_n,
  .rst_n
);
