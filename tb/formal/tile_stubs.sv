// Lanes and accumulator of the tile, cut off for the window path proof
module pme_lane #(
  parameter int LANES = 5,
  parameter int LANE  = 0,
  parameter int VIEWS = 3
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    mode,
  input  logic [11:0]             threshold,
  input  logic [95:0]             terms,
  input  logic [4:0]              step_ahead,
  input  logic [4:0]              step_position,
  input  logic [4:0]              step_read,
  input  logic [4:0]              step_interp1,
  input  logic [4:0]              step_interp2,
  input  logic [4:0]              step_difference,
  input  logic [VIEWS-1:0][191:0] view_data,
  input  logic [VIEWS-1:0][10:0]  view_col,
  input  logic [VIEWS-1:0][3:0]   view_row,
  input  logic [4:0][39:0]        ref_samples,
  input  logic [4:0][29:0]        ref_weights,
  output logic [11:0]             term
);

  assign term = '0;

endmodule

module tile_accum #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [4:0]             step_accumulate,
  input  logic [LANES-1:0][11:0] terms,
  output logic [15:0]            cost,
  output logic                   cost_valid
);

  assign cost       = '0;
  assign cost_valid = 1'b0;

endmodule
