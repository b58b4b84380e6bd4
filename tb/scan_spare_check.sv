// Spare flops of the metal ECO in the scan shift run (bound into pme_top_scan_tb)
`timescale 1ns/1ps
module scan_spare_check #(
  parameter int CHAINS = 16
) (
  input logic              clk,
  input logic [CHAINS-1:0] scan_in
);

  localparam int MAX_FLOPS = 64;
  localparam int DEPTH = 16384;

  logic [MAX_FLOPS-1:0] value;
  spare_flop_values u_values (.value(value));

  int    flops = 0;
  string names [MAX_FLOPS];
  bit    ready = 1'b0;

  initial begin
    if (!$value$plusargs("spare_flops=%d", flops) || flops < 1 || flops > MAX_FLOPS) begin
      $error("spare flops: no +spare_flops or a count out of range");
      $finish;
    end
    for (int flop = 0; flop < flops; flop++) begin
      if (!$value$plusargs($sformatf("spare_flop_%0d=%%s", flop), names[flop])) begin
        $error("spare flops: no +spare_flop_%0d", flop);
        $finish;
      end
    end
    ready = 1'b1;
  end

  // Each edge's scan_in is kept. The flush fills the chains with zeros, so
  // the walk's first one is the first edge with any scan_in high, on every
  // chain at once. A flop at position P of a chain then changes P - 1 edges
  // after it, and from there on holds that chain's scan_in of P - 1 edges
  // before, inverted or not. Of all chains and both polarities, the random
  // part leaves only the flop's own chain matching.
  logic [CHAINS-1:0] history [DEPTH];
  int                edge_count = 0;
  int                walk_edge = -1;
  logic              flushed [MAX_FLOPS];
  int                position [MAX_FLOPS];
  int                unknown [MAX_FLOPS];
  int                compared [MAX_FLOPS];
  logic [CHAINS-1:0] straight [MAX_FLOPS];
  logic [CHAINS-1:0] inverted [MAX_FLOPS];

  initial begin
    for (int flop = 0; flop < MAX_FLOPS; flop++) begin
      position[flop] = -1;
      unknown[flop] = 0;
      compared[flop] = 0;
      straight[flop] = '1;
      inverted[flop] = '1;
    end
  end

  // Sampled 1 ns after the rising edge, when the flops have taken it and
  // scan_in still holds the bit that they took.
  always @(posedge clk) begin
    #1;
    history[edge_count % DEPTH] = scan_in;
    if (walk_edge < 0 && scan_in !== '0) begin
      walk_edge = edge_count;
    end
    for (int flop = 0; flop < flops; flop++) begin
      logic seen;

      seen = value[flop];
      if (walk_edge < 0) begin
        continue;
      end
      if (edge_count == walk_edge) begin
        flushed[flop] = seen;
      end
      if (seen !== 1'b0 && seen !== 1'b1) begin
        unknown[flop]++;
        continue;
      end
      if (position[flop] < 0 && edge_count > walk_edge && seen !== flushed[flop]) begin
        position[flop] = edge_count - walk_edge + 1;
      end
      if (position[flop] > 0 && edge_count - position[flop] + 1 >= 0 && position[flop] < DEPTH) begin
        logic [CHAINS-1:0] sent;

        sent = history[(edge_count - position[flop] + 1) % DEPTH];
        straight[flop] &= ~(sent ^ {CHAINS{seen}});
        inverted[flop] &= sent ^ {CHAINS{seen}};
        compared[flop]++;
      end
    end
    edge_count++;
  end

  final begin
    int passed;

    passed = 0;
    for (int flop = 0; flop < flops; flop++) begin
      int  chain;
      int  fits;
      bit  flip;

      chain = -1;
      fits = $countones(straight[flop]) + $countones(inverted[flop]);
      for (int index = 0; index < CHAINS; index++) begin
        if (straight[flop][index] || inverted[flop][index]) begin
          chain = index;
          flip = inverted[flop][index];
        end
      end
      if (position[flop] > 0 && unknown[flop] == 0 && fits == 1) begin
        passed++;
        $display("spare flop %s: chain %0d, position %0d, inverted %0d, %0d edges: PASS",
                 names[flop], chain, position[flop], flip, compared[flop]);
      end else begin
        $display("spare flop %s: position %0d, %0d unknown, %0d chains match in %0d edges: FAIL",
                 names[flop], position[flop], unknown[flop], fits, compared[flop]);
      end
    end
    if (ready && passed == flops) begin
      $display("SPARE FLOPS PASS: %0d of %0d spare flops shift on a chain", passed, flops);
    end else begin
      $display("SPARE FLOPS FAIL: %0d of %0d spare flops shift on a chain", passed, flops);
    end
  end

endmodule

bind pme_top_scan_tb scan_spare_check u_spare_check (.clk(clk), .scan_in(scan_in));
