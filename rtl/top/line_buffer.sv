// Target and reference line SRAMs, with their read data registered beside them
module line_buffer (
  input  logic          core_clk,
  input  logic          scan_en,

  input  logic          tgt_write,
  input  logic [3:0]    tgt_write_line,
  input  logic [7:0]    tgt_write_address,
  input  logic [63:0]   tgt_write_data,
  input  logic          ref_write,
  input  logic [3:0]    ref_write_line,
  input  logic [7:0]    ref_write_address,
  input  logic [63:0]   ref_write_data,

  input  logic [15:0]   tgt_read_enable,
  input  logic [127:0]  tgt_read_address,
  input  logic          tgt_read_step,
  output logic [1023:0] tgt_read_data_n,

  input  logic [9:0]    ref_read_enable,
  input  logic [7:0]    ref_read_address,
  output logic [639:0]  ref_read_data
);

  // The floorplan places the macros in the order of their names, west to
  // east along the north row and then the south row. Each row has two
  // reference lines at its west end, eight target lines in the middle and
  // three reference lines at its east end, so the target lines sit together
  // in the middle of each row.
  function automatic int target_line(input int slot);
    return 8 * (slot / 13) + slot % 13 - 2;
  endfunction

  function automatic int reference_line(input int slot);
    return 5 * (slot / 13) + (slot % 13 < 2 ? slot % 13 : slot % 13 - 8);
  endfunction

  logic [63:0] target_word [16];
  logic [63:0] reference_word [10];

  // A stream writes only its filling line, which no reader selects, so a
  // write simply takes the macro's address for that cycle.
  for (genvar slot = 0; slot < 26; slot++) begin : g_macro
    if (slot % 13 >= 2 && slot % 13 < 10) begin : g_target
      localparam int LINE = target_line(slot);

      logic write_hit;

      assign write_hit = tgt_write && tgt_write_line == 4'(LINE);

      pme_sram_256x64 u_sram (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (write_hit || tgt_read_enable[LINE]),
        .write      (write_hit),
        .address    (write_hit ? tgt_write_address : tgt_read_address[8*LINE +: 8]),
        .write_data (tgt_write_data),
        .read_data  (target_word[LINE])
      );
    end else begin : g_reference
      localparam int LINE = reference_line(slot);

      logic write_hit;

      assign write_hit = ref_write && ref_write_line == 4'(LINE);

      pme_sram_256x64 u_sram (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .enable     (write_hit || ref_read_enable[LINE]),
        .write      (write_hit),
        .address    (write_hit ? ref_write_address : ref_read_address),
        .write_data (ref_write_data),
        .read_data  (reference_word[LINE])
      );
    end
  end

  // target read data

  // Each line's word is registered beside its macro and steps with the
  // loader, so it waits as long as the loader stalls. A register loads only
  // in the step after a read of its line. The words leave inverted, straight
  // from the flops' only output, to spare an inverter a bit.
  for (genvar line = 0; line < 16; line++) begin : g_target_data
    logic        read_last;
    logic        data_clk;
    logic [63:0] held;

    always_ff @(posedge core_clk) begin
      if (tgt_read_step) begin
        read_last <= tgt_read_enable[line];
      end
    end

    pme_clock_gate u_data_gate (
      .clk         (core_clk),
      .enable      (tgt_read_step && read_last),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      held <= target_word[line];
    end

    assign tgt_read_data_n[64*line +: 64] = ~held;
  end

  // reference lines, row r in line r mod 10

  // A read's word is here in the second cycle after the read and stays until
  // the line is read again.
  for (genvar line = 0; line < 10; line++) begin : g_reference_data
    logic        read_last;
    logic        data_clk;
    logic [63:0] held;

    always_ff @(posedge core_clk) begin
      read_last <= ref_read_enable[line] && !(ref_write && ref_write_line == 4'(line));
    end

    pme_clock_gate u_data_gate (
      .clk         (core_clk),
      .enable      (read_last),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      held <= reference_word[line];
    end

    assign ref_read_data[64*line +: 64] = held;
  end

endmodule
