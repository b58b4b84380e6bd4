// Tile sequencing: port valids, slot write enables and the pixel's cycle count
module tile_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cand_valid,
  input  logic       cand_beat,
  input  logic       win_valid,
  input  logic [2:0] win_beat,
  input  logic       ref_valid,
  input  logic [2:0] ref_beat,
  output logic       reset_n,
  output logic       cand_high_valid,
  output logic [4:0] win_load,
  output logic [4:0] ref_load,
  output logic [12:1] pixel_cycle
);

  logic       cand_valid_q;
  logic       cand_beat_q;
  logic       win_valid_q;
  logic [2:0] win_beat_q;
  logic       ref_valid_q;
  logic [2:0] ref_beat_q;

  // port registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    cand_beat_q <= cand_beat;
    win_beat_q <= win_beat;
    ref_beat_q <= ref_beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid_q <= 1'b0;
      win_valid_q <= 1'b0;
      ref_valid_q <= 1'b0;
    end else begin
      cand_valid_q <= cand_valid;
      win_valid_q <= win_valid;
      ref_valid_q <= ref_valid;
    end
  end

  // slot write enables
  always_comb begin
    for (int b = 0; b < 5; b++) begin
      win_load[b] = win_valid_q && win_beat_q == 3'(b);
      ref_load[b] = ref_valid_q && ref_beat_q == 3'(b);
    end
  end

  assign cand_high_valid = cand_valid_q && cand_beat_q;

  // pixel cycle count, one bit per tile cycle
  logic [12:2] later_cycles;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      later_cycles <= '0;
    end else begin
      later_cycles <= pixel_cycle[11:1];
    end
  end

  assign pixel_cycle = {later_cycles, cand_valid_q && !cand_beat_q};

endmodule
