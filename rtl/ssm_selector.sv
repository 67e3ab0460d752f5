// Nearest hit in the window of one lane, with its position and residual.
module ssm_selector #(
  parameter int SIZE = 160,
  parameter int WINDOW = ssm_pkg::WINDOW
) (
  input  logic clk,                 // P6 clock of the lane
  input  logic [WINDOW-1:0] p5_window,
  input  logic [7:0] p5_index,
  input  logic [ssm_pkg::FRAC_BITS-1:0] p5_frac,
  input  logic p5_frame_error,
  output logic p6_found,
  output logic [7:0] p6_position,
  output logic [ssm_pkg::RESIDUAL_BITS-1:0] p6_residual
);

  localparam int HALF = WINDOW / 2;
  localparam int DISTANCE_BITS = $clog2(HALF + 1);
  localparam int RESIDUAL_BITS = ssm_pkg::RESIDUAL_BITS;
  localparam logic signed [9:0] WRAP = 10'(SIZE);

  logic left_any;
  logic right_any;
  logic [DISTANCE_BITS-1:0] left_distance;   // slot HALF - 1 - left_distance
  logic [DISTANCE_BITS-1:0] right_distance;  // slot HALF + right_distance
  logic frac_zero;
  logic frac_high;
  logic take_right;
  logic signed [DISTANCE_BITS:0] offset;     // selected slot less HALF
  logic signed [9:0] left_sum;
  logic signed [9:0] right_sum;
  logic [7:0] left_position;
  logic [7:0] right_position;
  logic [7:0] position;
  logic [RESIDUAL_BITS-1:0] residual;

  // NEAREST HIT ON EACH SIDE
  always_comb begin
    left_any = 1'b0;
    right_any = 1'b0;
    left_distance = '0;
    right_distance = '0;
    for (int distance = HALF - 1; distance >= 0; distance--) begin
      if (p5_window[HALF - 1 - distance]) begin
        left_any = 1'b1;
        left_distance = DISTANCE_BITS'(distance);
      end
      if (p5_window[HALF + distance]) begin
        right_any = 1'b1;
        right_distance = DISTANCE_BITS'(distance);
      end
    end
  end

  // SIDE
  // A left hit at distance d has |r| = 64 d + 32 + frac and a right hit 64 d + 32 - frac
  // (|32 - frac| at d = 0). The right hit wins only when strictly nearer, because a tie goes
  // to the smaller slot, which is the left one.
  assign frac_zero = p5_frac == '0;
  assign frac_high = p5_frac > 6'd32;

  always_comb begin
    take_right = right_any;
    if (left_any) begin
      take_right = right_any
                 & ((right_distance < left_distance)
                  | ((right_distance == left_distance) & ~frac_zero)
                  | ((right_distance == left_distance + 1'b1) & frac_high));
    end
  end

  // POSITION
  // Both candidates are wrapped while the side is decided, to keep the adders off the end of
  // the path.
  assign left_sum = signed'({2'b00, p5_index}) + 10'(~signed'({1'b0, left_distance}));
  assign right_sum = signed'({2'b00, p5_index}) + 10'(signed'({1'b0, right_distance}));
  assign left_position = left_sum < 0 ? 8'(left_sum + WRAP) : left_sum[7:0];
  assign right_position = right_sum >= WRAP ? 8'(right_sum - WRAP) : right_sum[7:0];
  assign position = take_right ? right_position : left_position;

  // RESIDUAL
  assign offset = take_right ? signed'({1'b0, right_distance}) : ~signed'({1'b0, left_distance});
  assign residual = (RESIDUAL_BITS'(offset) << 6) + RESIDUAL_BITS'(32) - RESIDUAL_BITS'(p5_frac);

  // P6 REGISTERS
  always_ff @(posedge clk) begin
    p6_found <= (left_any | right_any) & ~p5_frame_error;
    p6_position <= position;
    p6_residual <= residual;
  end

endmodule
