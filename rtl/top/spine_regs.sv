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

  // cost return, as the cheaper tile of each pair (0/1 to 10/11)
  input  logic [11:0]   tile_cost_valid,
  input  logic [191:0]  tile_cost,
  output logic          cost_valid,
  output logic [95:0]   cost,
  output logic [5:0]    cost_odd
);

  // Every bus to the tiles passes two registers, the first beside the
  // generator and the second spread along the tile rows, because one cycle
  // does not reach the far tiles.
  logic         reset_delay;
  logic         spine_rst_n;
  logic         spine_cand_valid;
  logic         spine_cand_beat;
  logic [575:0] spine_cand_data;
  logic         spine_win_valid;
  logic [2:0]   spine_win_beat;
  logic [191:0] spine_win_data;
  logic [10:0]  spine_win_col;
  logic [3:0]   spine_win_row;
  logic         spine_ref_valid;
  logic [2:0]   spine_ref_beat;
  logic [39:0]  spine_ref_data;
  logic [29:0]  spine_ref_weight;
  logic [11:0]  spine_threshold;
  logic         spine_mode;

  // tile reset, three cycles behind the top
  always_ff @(posedge core_clk) begin
    reset_delay <= rst_n;
    spine_rst_n <= reset_delay;
    tile_rst_n <= spine_rst_n;
  end

  // valids
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spine_cand_valid <= 1'b0;
      spine_win_valid <= 1'b0;
      spine_ref_valid <= 1'b0;
      tile_cand_valid <= 1'b0;
      tile_win_valid <= 1'b0;
      tile_ref_valid <= 1'b0;
    end else begin
      spine_cand_valid <= cand_valid;
      spine_win_valid <= win_valid;
      spine_ref_valid <= ref_valid;
      tile_cand_valid <= spine_cand_valid;
      tile_win_valid <= spine_win_valid;
      tile_ref_valid <= spine_ref_valid;
    end
  end

  // broadcast
  always_ff @(posedge core_clk) begin
    spine_cand_beat <= cand_beat;
    spine_cand_data <= cand_data;
    spine_win_beat <= win_beat;
    spine_win_data <= win_data;
    spine_win_col <= win_col;
    spine_win_row <= win_row;
    spine_ref_beat <= ref_beat;
    spine_ref_data <= ref_data;
    spine_ref_weight <= ref_weight;
    spine_threshold <= threshold;
    spine_mode <= mode;
  end

  always_ff @(posedge core_clk) begin
    tile_cand_beat <= spine_cand_beat;
    tile_cand_data <= spine_cand_data;
    tile_win_beat <= spine_win_beat;
    tile_win_data <= spine_win_data;
    tile_win_col <= spine_win_col;
    tile_win_row <= spine_win_row;
    tile_ref_beat <= spine_ref_beat;
    tile_ref_data <= spine_ref_data;
    tile_ref_weight <= spine_ref_weight;
    tile_threshold <= spine_threshold;
    tile_mode <= spine_mode;
  end

  // cost return
  // The costs cross the die in a cycle of their own: the first stage sits at
  // the tiles and the second beside the minimum. The first stage already
  // keeps the cheaper tile of each neighbouring pair, the even one on a tie,
  // which takes the first level off the minimum. The tiles run in step, so
  // any one valid stands for all twelve. The first stage needs no reset,
  // because the tiles hold cost_valid low from three cycles into a reset.
  logic [11:0]      return_valid;
  logic [5:0][15:0] return_cost;
  logic [5:0]       return_odd;
  logic [5:0][15:0] pair_cost;
  logic [5:0]       pair_odd;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      pair_odd[p] = tile_cost[32*p+16 +: 16] < tile_cost[32*p +: 16];
      pair_cost[p] = pair_odd[p] ? tile_cost[32*p+16 +: 16] : tile_cost[32*p +: 16];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= |return_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    return_valid <= tile_cost_valid;
    return_cost <= pair_cost;
    return_odd <= pair_odd;
    cost <= return_cost;
    cost_odd <= return_odd;
  end

endmodule
