// Twelve-way minimum in two stages, ties to the lower index.
// The costs arrive as the cheaper tile of each pair (0/1 to 10/11). Stage 1
// reduces each group of two pairs (tiles 0 to 3, 4 to 7, 8 to 11) to its
// cheapest, and stage 2 compares the three group winners side by side. The
// generator reads the group winners and the comparison of groups 1 and 2 in
// the cycle between the stages, so that it can form its candidates before
// the winner is known.
module min12 (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         cost_valid,
  input  logic [95:0]  cost,
  input  logic [5:0]   cost_odd,
  output logic         group_valid,
  output logic [11:0]  group_winner,
  output logic         high_second,
  output logic         min_valid,
  output logic [3:0]   min_index,
  output logic         min_low,
  output logic [15:0]  min_cost
);

  logic [2:0][3:0]  group_index;
  logic [2:0][15:0] group_cost;
  logic [2:0][3:0]  group_index_next;
  logic [2:0][15:0] group_cost_next;
  logic             two_under_one;
  logic             one_under_zero;
  logic             two_under_zero;
  logic [3:0]       min_index_next;
  logic             min_low_next;
  logic [15:0]      min_cost_next;

  // The later operand wins only when it is strictly cheaper.
  always_comb begin
    logic [3:0] first_index;
    logic [3:0] second_index;

    // stage 1
    for (int g = 0; g < 3; g++) begin
      first_index = 4'(4 * g + cost_odd[2*g]);
      second_index = 4'(4 * g + 2 + cost_odd[2*g+1]);
      if (cost[32*g+16 +: 16] < cost[32*g +: 16]) begin
        group_index_next[g] = second_index;
        group_cost_next[g] = cost[32*g+16 +: 16];
      end else begin
        group_index_next[g] = first_index;
        group_cost_next[g] = cost[32*g +: 16];
      end
    end

    // stage 2, its three comparisons side by side
    two_under_one = group_cost[2] < group_cost[1];
    one_under_zero = group_cost[1] < group_cost[0];
    two_under_zero = group_cost[2] < group_cost[0];
    min_low_next = 1'b0;
    if (two_under_one && two_under_zero) begin
      min_index_next = group_index[2];
      min_cost_next = group_cost[2];
    end else if (!two_under_one && one_under_zero) begin
      min_index_next = group_index[1];
      min_cost_next = group_cost[1];
    end else begin
      min_low_next = 1'b1;
      min_index_next = group_index[0];
      min_cost_next = group_cost[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      min_valid <= 1'b0;
    end else begin
      group_valid <= cost_valid;
      min_valid <= group_valid;
    end
  end

  // The group winners are read only with group_valid, so they load every
  // cycle. The result holds until the next pixel's, because the generator
  // reads it again a cycle after min_valid.
  always_ff @(posedge core_clk) begin
    group_index <= group_index_next;
    group_cost <= group_cost_next;
    if (group_valid) begin
      min_index <= min_index_next;
      min_low <= min_low_next;
      min_cost <= min_cost_next;
    end
  end

  assign group_winner = group_index;
  assign high_second = two_under_one;

endmodule
