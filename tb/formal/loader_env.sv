// Input conditions of u_window_loader, assumed by the proofs and checked by the top testbench
module loader_env #(
  parameter bit ASSUME = 1'b0
) (
  input logic        core_clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        mode,
  input logic [10:0] width,
  input logic [10:0] height,
  input logic        frame_start,
  input logic        field_valid,
  input logic        field_pop,
  input logic        issue,
  input logic        px_valid
);

  localparam int Conditions = 7;

  // previous cycles
  logic [1:0]  reset_cycles = 2'd0;
  logic        live = 1'b0;
  logic        settled_1 = 1'b0;
  logic        settled_2 = 1'b0;
  logic        mode_1 = 1'b0;
  logic [10:0] width_1 = '0;
  logic [10:0] height_1 = '0;
  logic        frame_start_1 = 1'b0;
  logic        field_valid_1 = 1'b0;
  logic        field_pop_1 = 1'b0;
  logic [3:0]  issues = '0;

  always @(posedge core_clk) begin
    reset_cycles  <= rst_n ? 2'd0 : reset_cycles == 2'd2 ? 2'd2 : reset_cycles + 2'd1;
    live          <= rst_n;
    settled_1     <= rst_n && !frame_start;
    settled_2     <= settled_1;
    mode_1        <= mode;
    width_1       <= width;
    height_1      <= height;
    frame_start_1 <= frame_start;
    field_valid_1 <= field_valid;
    field_pop_1   <= field_pop;
    issues        <= {issues[2:0], issue};
  end

  logic [Conditions-1:0] holds;

  always_comb begin
    // resets of two cycles or more, from the start
    holds[0] = !rst_n || live || reset_cycles == 2'd2;
    // func mode
    holds[1] = !scan_en;
    // active set held within a frame
    holds[2] = !settled_1 || mode == mode_1 && width == width_1 && height == height_1;
    // clamped size
    holds[3] = !rst_n || width[2:0] == 3'd0 && width >= 11'd16 && width <= 11'd1920 && height >= 11'd16;
    // single-cycle frame start
    holds[4] = !(frame_start && frame_start_1);
    // field FIFO empty after a clear and drained only by pops
    holds[5] = !field_valid || settled_1 && settled_2;
    holds[6] = field_valid || !field_valid_1 || field_pop_1 || !settled_1;
  end

  // issue on offer, five cycles apart
  logic issue_legal;

  assign issue_legal = !issue || px_valid && issues == 4'd0;

  if (ASSUME) begin : g_assume
    always @(posedge core_clk) begin
      assume (&holds);
      assume (issue_legal);
    end
  end else begin : g_check
    always @(posedge core_clk) begin
      for (int c = 0; c < Conditions; c++) begin
        if (!holds[c]) begin
          $display("BENCH FAIL window loader input condition %0d at %0.3f ns", c, $realtime);
          $error("window loader input condition %0d broken", c);
        end
      end
      if (!issue_legal) begin
        $display("BENCH FAIL window loader issue without px_valid or within five cycles at %0.3f ns", $realtime);
        $error("window loader issue broken");
      end
    end
  end

endmodule
