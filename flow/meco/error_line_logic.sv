// ERROR_LINE's new logic alone, with a port for each frozen net that it
// reads or loads. The scan flops of the frozen design have only QN, so
// register outputs come in inverted (_n). The modules line_error_row and
// error_line come from the patched RTL, and the glue repeats the patch's
// lines in csr.
module error_line_logic #(
  parameter int TGT_TERMS = 2,
  parameter int REF_TERMS = 2
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic [10:0]          tgt_row_n,
  input  logic [10:0]          ref_row_n,
  input  logic [TGT_TERMS-1:0] tgt_error_term,
  input  logic [REF_TERMS-1:0] ref_error_term,
  input  logic                 line_error_n,
  input  logic                 line_error_flag_n,
  input  logic                 request_seen_n,
  input  logic                 done_n,
  input  logic                 hold_we_n,
  input  logic [7:0]           hold_addr_n,
  input  logic                 hold_wdata_1_n,
  input  logic                 read_value_0,
  input  logic                 read_value_1,
  input  logic                 read_value_2,
  input  logic                 read_value_3,
  input  logic                 read_value_4,
  input  logic                 read_value_5,
  input  logic                 read_value_6,
  input  logic                 read_value_7,
  input  logic                 read_value_8,
  input  logic                 read_value_9,
  input  logic                 read_value_10,
  input  logic                 read_value_12,
  input  logic                 read_value_13,
  output logic                 read_data_d_0,
  output logic                 read_data_d_1,
  output logic                 read_data_d_2,
  output logic                 read_data_d_3,
  output logic                 read_data_d_4,
  output logic                 read_data_d_5,
  output logic                 read_data_d_6,
  output logic                 read_data_d_7,
  output logic                 read_data_d_8,
  output logic                 read_data_d_9,
  output logic                 read_data_d_10,
  output logic                 read_data_d_12,
  output logic                 read_data_d_13
);

  // stream_in: both rows and the stream of a line error, beside line_error
  logic [10:0] error_tgt_row;
  logic [10:0] error_ref_row;
  logic        error_ref;
  logic        error_tgt;

  line_error_row u_line_error_row (
    .core_clk      (core_clk),
    .tgt_error     (&tgt_error_term),
    .ref_error     (&ref_error_term),
    .tgt_row       (~tgt_row_n),
    .ref_row       (~ref_row_n),
    .error_tgt_row (error_tgt_row),
    .error_ref_row (error_ref_row),
    .error_ref     (error_ref),
    .error_tgt     (error_tgt)
  );

  // csr: access decode
  logic       access;
  logic       read_enable;
  logic       clear_line_error;
  logic [7:0] hold_addr;

  assign hold_addr        = ~hold_addr_n;
  assign access           = rst_n && !request_seen_n && done_n;
  assign read_enable      = access && hold_we_n;
  assign clear_line_error = access && !hold_we_n && hold_addr == 8'h02 && !hold_wdata_1_n;

  // ERROR_LINE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] error_line_word;
  /* verilator lint_on UNUSEDSIGNAL */

  error_line u_error_line (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .line_error       (!line_error_n),
    .error_tgt_row    (error_tgt_row),
    .error_ref_row    (error_ref_row),
    .error_ref        (error_ref),
    .error_tgt        (error_tgt),
    .line_error_flag  (!line_error_flag_n),
    .clear_line_error (clear_line_error),
    .hold_addr        (hold_addr),
    .error_line_word  (error_line_word)
  );

  // joins after the frozen read mux
  assign read_data_d_0 = read_value_0 | (read_enable && error_line_word[0]);
  assign read_data_d_1 = read_value_1 | (read_enable && error_line_word[1]);
  assign read_data_d_2 = read_value_2 | (read_enable && error_line_word[2]);
  assign read_data_d_3 = read_value_3 | (read_enable && error_line_word[3]);
  assign read_data_d_4 = read_value_4 | (read_enable && error_line_word[4]);
  assign read_data_d_5 = read_value_5 | (read_enable && error_line_word[5]);
  assign read_data_d_6 = read_value_6 | (read_enable && error_line_word[6]);
  assign read_data_d_7 = read_value_7 | (read_enable && error_line_word[7]);
  assign read_data_d_8 = read_value_8 | (read_enable && error_line_word[8]);
  assign read_data_d_9 = read_value_9 | (read_enable && error_line_word[9]);
  assign read_data_d_10 = read_value_10 | (read_enable && error_line_word[10]);
  assign read_data_d_12 = read_value_12 | (read_enable && error_line_word[12]);
  assign read_data_d_13 = read_value_13 | (read_enable && error_line_word[13]);

endmodule
