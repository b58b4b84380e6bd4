// Input conditions of u_ref_patch, assumed by the proofs and checked by the top testbench
module patch_env #(
  parameter bit ASSUME = 1'b0
) (
  input logic        core_clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [10:0] width,
  input logic [10:0] height,
  input logic        frame_start,
  input logic        issue,
  input logic        ref_ready
);

  localparam int Conditions = 8;

  // previous cycles
  logic [1:0]  reset_cycles = 2'd0;
  logic        live = 1'b0;
  logic        settled_1 = 1'b0;
  logic [10:0] width_1 = '0;
  logic [10:0] height_1 = '0;
  logic        frame_start_1 = 1'b0;
  logic        ref_ready_1 = 1'b0;
  logic [3:0]  issues = '0;

  always @(posedge core_clk) begin
    reset_cycles  <= rst_n ? 2'd0 : reset_cycles == 2'd2 ? 2'd2 : reset_cycles + 2'd1;
    live          <= rst_n;
    settled_1     <= rst_n && !frame_start;
    width_1       <= width;
    height_1      <= height;
    frame_start_1 <= frame_start;
    ref_ready_1   <= ref_ready;
    issues        <= {issues[2:0], issue};
  end

  // position of the next pixel to issue
  logic        in_frame = 1'b0;
  logic [10:0] issue_x = '0;
  logic [10:0] issue_y = '0;
  logic        last_issue;

  assign last_issue = issue && issue_x == width - 11'd1 && issue_y == height - 11'd1;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
      issue_x  <= '0;
      issue_y  <= '0;
    end else if (issue) begin
      if (last_issue) begin
        in_frame <= 1'b0;
      end
      if (issue_x == width - 11'd1) begin
        issue_x <= '0;
        issue_y <= issue_y + 11'd1;
      end else begin
        issue_x <= issue_x + 11'd1;
      end
    end
  end

  logic [Conditions-1:0] holds;

  always_comb begin
    // resets of two cycles or more, from the start
    holds[0] = !rst_n || live || reset_cycles == 2'd2;
    // func mode
    holds[1] = !scan_en;
    // active set held within a frame, clamped size
    holds[2] = !settled_1 || width == width_1 && height == height_1;
    holds[3] = !rst_n || width[2:0] == 3'd0 && width >= 11'd16 && width <= 11'd1920 && height >= 11'd16;
    // single-cycle frame start, only once the previous frame has issued its last pixel
    holds[4] = !(frame_start && frame_start_1);
    holds[5] = !frame_start || !in_frame;
    // issue within a frame, a cycle after ref_ready, five cycles apart
    holds[6] = !issue || in_frame;
    holds[7] = !issue || ref_ready_1 && settled_1 && issues == 4'd0;
  end

  if (ASSUME) begin : g_assume
    always @(posedge core_clk) begin
      assume (&holds);
    end
  end else begin : g_check
    always @(posedge core_clk) begin
      for (int c = 0; c < Conditions; c++) begin
        if (!holds[c]) begin
          $display("BENCH FAIL reference patch input condition %0d at %0.3f ns", c, $realtime);
          $error("reference patch input condition %0d broken", c);
        end
      end
    end
  end

endmodule
