// Row store: four 256x256 SRAMs holding the hypotheses of the row above
module row_store (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic [10:0]  read_column,
  output logic [95:0]  read_hyp,
  input  logic         write,
  input  logic [9:0]   write_word,
  input  logic [191:0] write_data
);

  logic [3:0][255:0] bank_data;
  logic [2:0]        read_slot;
  logic [255:0]      word_data;

  // Each pixel keeps its 128-bit slot in the word. Only the hypothesis is
  // ever read, so the upper 32 bits of each slot are written as zero.
  assign word_data = {32'd0, write_data[191:96], 32'd0, write_data[95:0]};

  // Word w sits in SRAM w[9:8] at address w[7:0]. A write takes the SRAM
  // when both go to the same one, and the generator never asks for that.
  for (genvar s = 0; s < 4; s++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = write && write_word[9:8] == 2'(s);
    assign read_hit = read && read_column[10:9] == 2'(s);

    pme_sram_256x256 u_sram (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .enable     (write_hit || read_hit),
      .write      (write_hit),
      .address    (write_hit ? write_word[7:0] : read_column[8:1]),
      .write_data (word_data),
      .read_data  (bank_data[s])
    );
  end

  // read data, one cycle after the column
  always_ff @(posedge core_clk) begin
    if (read) begin
      read_slot <= {read_column[10:9], read_column[0]};
    end
  end

  logic [7:0][95:0] half_hyp;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      half_hyp[2*s] = bank_data[s][95:0];
      half_hyp[2*s+1] = bank_data[s][223:128];
    end
  end

  assign read_hyp = half_hyp[read_slot];

endmodule
