// Four-state check that no output of pme_tile is unknown after reset.
// The tile's reset is synchronous and registered inside, so core_clk runs
// through it, and it is held for 24 cycles as in the tile's own bench. From
// the fifth cycle of reset we sample the outputs at each falling edge, and
// cost only while cost_valid is high.
`timescale 1ns/1ps

module pme_tile_reset_x_tb;

  localparam real PERIOD = 0.943;
  localparam int RESET_CYCLES = 24;
  localparam int FIRST_CHECK = 5;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cand_valid = 1'b0;
  logic         cand_beat = 1'b0;
  logic [47:0]  cand_data = '0;
  logic         win_valid = 1'b0;
  logic [2:0]   win_beat = '0;
  logic [191:0] win_data = '0;
  logic [10:0]  win_col = '0;
  logic [3:0]   win_row = '0;
  logic         ref_valid = 1'b0;
  logic [2:0]   ref_beat = '0;
  logic [39:0]  ref_data = '0;
  logic [29:0]  ref_weight = '0;
  logic [11:0]  threshold = '0;
  logic         mode = 1'b0;
  logic [15:0]  cost;
  logic         cost_valid;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  pme_tile dut (.*);

  initial forever #(PERIOD / 2.0) core_clk = ~core_clk;

  // reset
  // +skip_reset=tile never asserts rst_n. It is the bad case, and the run
  // must fail.
  string skip_reset = "";
  int cycles = 64;
  int cycle = 0;

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    void'($value$plusargs("cycles=%d", cycles));
    if (skip_reset == "tile") begin
      rst_n = 1'b1;
      $display("bad case: rst_n is never asserted");
    end else if (skip_reset != "") begin
      $display("RESET_X FAIL: unknown +skip_reset=%s", skip_reset);
      $error("unknown plusarg value");
      $finish;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES - 1) begin
      rst_n <= 1'b1;
    end
  end

  // output samples
  int samples = 0;
  int cost_samples = 0;
  int idle_cost_unknown = 0;
  int unknown = 0;
  string first_unknown[string];

  task automatic sample(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = $sformatf("cycle %0d", cycle);
        $display("X: %s = %h in cycle %0d", name, value, cycle);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (cycle >= FIRST_CHECK) begin
      sample("cost_valid", cost_valid);
      sample("scan_out", scan_out);
      if (cost_valid === 1'b1) begin
        sample("cost", cost);
        cost_samples++;
      end else if ($isunknown(cost)) begin
        idle_cost_unknown++;
      end
      samples++;
    end
  end

  // verdict
  initial begin
    wait (cycle == RESET_CYCLES + cycles);
    @(negedge core_clk);
    $display("window: cycles %0d to %0d, reset released after cycle %0d", FIRST_CHECK, cycle,
             RESET_CYCLES - 1);
    $display("samples: %0d of 2 outputs, %0d of cost with cost_valid high", samples, cost_samples);
    $display("cost unknown while cost_valid low (allowed): %0d of %0d samples", idle_cost_unknown,
             samples - cost_samples);
    if (unknown == 0 && samples > 0) begin
      $display("RESET_X PASS: no output unknown in %0d samples", samples);
    end else begin
      foreach (first_unknown[name]) begin
        $display("unknown output: %s, first in %s", name, first_unknown[name]);
      end
      $display("RESET_X FAIL: %0d unknown samples over %0d outputs", unknown, first_unknown.num());
      $error("an output is unknown after reset");
    end
    $finish;
  end

endmodule
