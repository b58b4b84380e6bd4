// Row store: four 256x256 SRAMs holding the results of the row above
module row_store (
  input  logic         core_clk,
  input  logic         read,
  input  logic [9:0]   read_word,
  output logic [191:0] read_hyp,
  input  logic         write,
  input  logic [9:0]   write_word,
  input  logic [255:0] write_data
);

  logic [3:0][255:0] bank_data;
  logic [1:0]        read_bank;

  // Word w sits in SRAM w[9:8] at address w[7:0]. A write takes the SRAM
  // when both go to the same one, and the generator never asks for that.
  for (genvar s = 0; s < 4; s++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = write && write_word[9:8] == 2'(s);
    assign read_hit = read && read_word[9:8] == 2'(s);

    pme_sram_256x256 u_sram (
      .clk        (core_clk),
      .enable     (write_hit || read_hit),
      .write      (write_hit),
      .address    (write_hit ? write_word[7:0] : read_word[7:0]),
      .write_data (write_data),
      .read_data  (bank_data[s])
    );
  end

  // read data, one cycle after the address
  always_ff @(posedge core_clk) begin
    if (read) begin
      read_bank <= read_word[9:8];
    end
  end

  // Only the hypotheses of the row above are read back. The costs and flags
  // are stored with them because the SRAM has no write mask.
  logic [3:0][191:0] bank_hyp;
  logic [3:0][63:0]  unused_cost_flags;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      bank_hyp[s] = {bank_data[s][223:128], bank_data[s][95:0]};
      unused_cost_flags[s] = {bank_data[s][255:224], bank_data[s][127:96]};
    end
  end

  assign read_hyp = bank_hyp[read_bank];

endmodule
