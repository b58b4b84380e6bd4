// Scan shift of every chain, checked one chain length later (+length_N, +inverted_N)
`timescale 1ns/1ps
module scan_shift #(
  parameter int CHAINS = 5,
  parameter int RANDOM_CYCLES = 1000
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF_PERIOD = 5.0;
  localparam int MAX_CYCLES = 16384;

  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int flush_end;
  int walk_end;
  int last_cycle;

  bit sent [CHAINS][MAX_CYCLES];
  int misses [CHAINS];
  int unknown [CHAINS];
  int measured [CHAINS];
  int first_miss [CHAINS];
  int walk_first_one;
  logic [CHAINS-1:0] flushed;
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_random(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    bit failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain])
          || length[chain] < 1) begin
        $error("scan: no +length_%0d or +inverted_%0d", chain, chain);
        $finish;
      end
      longest = longest > length[chain] ? longest : length[chain];
      misses[chain] = 0;
      unknown[chain] = 0;
      measured[chain] = -1;
      first_miss[chain] = -1;
      state[chain] = 32'h1234_5678 + 32'(chain) * 32'h9E37_79B9;
    end

    // Zeros fill every flop. The 0011 walk then starts with its first one two
    // cycles in and runs long enough to show each chain's length, and a
    // random sequence follows.
    flush_end = longest + 16;
    walk_end = flush_end + longest + 64;
    last_cycle = walk_end + longest + RANDOM_CYCLES;
    walk_first_one = flush_end + 2;
    if (last_cycle >= MAX_CYCLES) begin
      $error("scan: %0d cycles do not fit in the history of %0d", last_cycle, MAX_CYCLES);
      $finish;
    end

    clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;

      // Sample what the last edge shifted out, then drive the next bit.
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        logic expected;

        seen = scan_out[chain];
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ inverted[chain][0];
          if (seen !== expected) begin
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
            misses[chain]++;
            if (seen !== 1'b0 && seen !== 1'b1) begin
              unknown[chain]++;
            end
          end
        end
        // The length is measured as the first change after the walk's first
        // one went in, whatever the polarity.
        if (cycle == walk_first_one) begin
          flushed[chain] = seen;
        end else if (measured[chain] < 0 && cycle > walk_first_one && seen !== flushed[chain]) begin
          measured[chain] = cycle - walk_first_one;
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;

        if (cycle < flush_end) begin
          value = 1'b0;
        end else if (cycle < walk_end) begin
          value = ((cycle - flush_end) % 4) >= 2;
        end else begin
          state[chain] = next_random(state[chain]);
          value = state[chain][0];
        end
        sent[chain][cycle] = value;
        scan_in[chain] = value;
      end
    end

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;

      pass = misses[chain] == 0 && measured[chain] == length[chain];
      failed |= !pass;
      $display("chain %0d length %0d measured %0d inverted %0d: %s (%0d misses, %0d unknown, first at cycle %0d)",
               chain, length[chain], measured[chain], inverted[chain], pass ? "PASS" : "FAIL",
               misses[chain], unknown[chain], first_miss[chain]);
    end
    $display("%0d chains, %0d shift cycles at 100 MHz", CHAINS, last_cycle + 1);
    if (failed) begin
      $display("SCAN FAIL");
      $error("scan: a chain failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
