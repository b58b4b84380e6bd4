// Cost accumulation over the five steps, with the saturated cost register
module tile_accum #(
  parameter int LANES = 5
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [4:0]            step_accumulate,
  input  logic [LANES-1:0][11:0] terms,
  output logic [15:0]           cost,
  output logic                  cost_valid
);

  logic [14:0] step_sum;
  logic [16:0] running;
  logic [16:0] total;

  always_comb begin
    step_sum = '0;
    for (int j = 0; j < LANES; j++) begin
      step_sum += 15'(terms[j]);
    end
  end

  assign total = (step_accumulate[0] ? 17'd0 : running) + 17'(step_sum);

  always_ff @(posedge clk) begin
    if (|step_accumulate[3:0]) begin
      running <= total;
    end
    if (step_accumulate[4]) begin
      cost <= total[16] ? 16'hffff : total[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= step_accumulate[4];
    end
  end

endmodule
