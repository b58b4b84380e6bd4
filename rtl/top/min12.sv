// Twelve-way minimum in two stages, ties to the lower index
module min12 (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         cost_valid,
  input  logic [191:0] cost,
  output logic         min_valid,
  output logic [3:0]   min_index,
  output logic [15:0]  min_cost
);

  logic             group_valid;
  logic [2:0][3:0]  group_index;
  logic [2:0][15:0] group_cost;
  logic [2:0][3:0]  group_index_next;
  logic [2:0][15:0] group_cost_next;
  logic [3:0]       final_index;
  logic [15:0]      final_cost;

  // The later candidate wins only when it is strictly cheaper.
  always_comb begin
    logic [1:0][3:0]  pair_index;
    logic [1:0][15:0] pair_cost;
    int               first;
    int               second;

    // stage 1: tiles 4g to 4g+3
    for (int g = 0; g < 3; g++) begin
      for (int p = 0; p < 2; p++) begin
        first = 4 * g + 2 * p;
        second = first + 1;
        if (cost[16*second +: 16] < cost[16*first +: 16]) begin
          pair_index[p] = 4'(second);
          pair_cost[p] = cost[16*second +: 16];
        end else begin
          pair_index[p] = 4'(first);
          pair_cost[p] = cost[16*first +: 16];
        end
      end
      if (pair_cost[1] < pair_cost[0]) begin
        group_index_next[g] = pair_index[1];
        group_cost_next[g] = pair_cost[1];
      end else begin
        group_index_next[g] = pair_index[0];
        group_cost_next[g] = pair_cost[0];
      end
    end

    // stage 2: three groups
    final_index = group_index[0];
    final_cost = group_cost[0];
    for (int g = 1; g < 3; g++) begin
      if (group_cost[g] < final_cost) begin
        final_index = group_index[g];
        final_cost = group_cost[g];
      end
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

  always_ff @(posedge core_clk) begin
    if (cost_valid) begin
      group_index <= group_index_next;
      group_cost <= group_cost_next;
    end
    if (group_valid) begin
      min_index <= final_index;
      min_cost <= final_cost;
    end
  end

endmodule
