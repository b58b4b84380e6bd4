// Spine registers between the shared logic and the twelve tiles
module spine_regs (
  input  logic          core_clk,
  input  logic          rst_n,

  // from the generator and the front end
  input  logic          cand_valid,
  input  logic          cand_beat,
  input  logic [575:0]  cand_data,
  input  logic          win_valid,
  input  logic [2:0]    win_beat,
  input  logic [191:0]  win_data,
  input  logic [10:0]   win_col,
  input  logic [3:0]    win_row,
  input  logic          ref_valid,
  input  logic [2:0]    ref_beat,
  input  logic [39:0]   ref_data,
  input  logic [29:0]   ref_weight,
  input  logic [11:0]   threshold,
  input  logic          mode,

  // to the tiles
  output logic          tile_rst_n,
  output logic          tile_cand_valid,
  output logic          tile_cand_beat,
  output logic [575:0]  tile_cand_data,
  output logic          tile_win_valid,
  output logic [2:0]    tile_win_beat,
  output logic [191:0]  tile_win_data,
  output logic [10:0]   tile_win_col,
  output logic [3:0]    tile_win_row,
  output logic          tile_ref_valid,
  output logic [2:0]    tile_ref_beat,
  output logic [39:0]   tile_ref_data,
  output logic [29:0]   tile_ref_weight,
  output logic [11:0]   tile_threshold,
  output logic          tile_mode,

  // cost return
  input  logic [11:0]   tile_cost_valid,
  input  logic [191:0]  tile_cost,
  output logic          cost_valid,
  output logic [191:0]  cost
);

  logic         reset_delay;
  logic [11:0]  return_valid;
  logic [191:0] return_cost;

  // tile reset, two cycles behind the top
  always_ff @(posedge core_clk) begin
    reset_delay <= rst_n;
    tile_rst_n <= reset_delay;
  end

  // valids
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tile_cand_valid <= 1'b0;
      tile_win_valid <= 1'b0;
      tile_ref_valid <= 1'b0;
    end else begin
      tile_cand_valid <= cand_valid;
      tile_win_valid <= win_valid;
      tile_ref_valid <= ref_valid;
    end
  end

  // broadcast
  always_ff @(posedge core_clk) begin
    tile_cand_beat <= cand_beat;
    tile_cand_data <= cand_data;
    tile_win_beat <= win_beat;
    tile_win_data <= win_data;
    tile_win_col <= win_col;
    tile_win_row <= win_row;
    tile_ref_beat <= ref_beat;
    tile_ref_data <= ref_data;
    tile_ref_weight <= ref_weight;
    tile_threshold <= threshold;
    tile_mode <= mode;
  end

  // cost return
  // The costs cross the die in a cycle of their own: the first stage sits at
  // the tiles and the second beside the minimum. The tiles run in step, so
  // any one valid stands for all twelve. The first stage needs no reset,
  // because the tiles hold cost_valid low from two cycles into a reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= |return_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    return_valid <= tile_cost_valid;
    return_cost <= tile_cost;
    cost <= return_cost;
  end

endmodule
