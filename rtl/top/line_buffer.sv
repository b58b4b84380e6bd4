// Target and reference line SRAMs
module line_buffer (
  input  logic          core_clk,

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
  output logic [1023:0] tgt_read_data,

  input  logic [9:0]    ref_read_enable,
  input  logic [7:0]    ref_read_address,
  output logic [639:0]  ref_read_data
);

  // A stream writes only its filling line, which no reader selects, so a
  // write simply takes the macro's address for that cycle.

  // target lines, row r in line r mod 16
  for (genvar line = 0; line < 16; line++) begin : g_target
    logic write_hit;

    assign write_hit = tgt_write && tgt_write_line == 4'(line);

    pme_sram_256x64 u_sram (
      .clk        (core_clk),
      .enable     (write_hit || tgt_read_enable[line]),
      .write      (write_hit),
      .address    (write_hit ? tgt_write_address : tgt_read_address[8*line +: 8]),
      .write_data (tgt_write_data),
      .read_data  (tgt_read_data[64*line +: 64])
    );
  end

  // reference lines, row r in line r mod 10
  for (genvar line = 0; line < 10; line++) begin : g_reference
    logic write_hit;

    assign write_hit = ref_write && ref_write_line == 4'(line);

    pme_sram_256x64 u_sram (
      .clk        (core_clk),
      .enable     (write_hit || ref_read_enable[line]),
      .write      (write_hit),
      .address    (write_hit ? ref_write_address : ref_read_address),
      .write_data (ref_write_data),
      .read_data  (ref_read_data[64*line +: 64])
    );
  end

endmodule
