// Window of the read hitmap around the predicted position of one lane.
module ssm_window #(
  parameter int SIZE = 160,
  parameter int WINDOW = ssm_pkg::WINDOW
) (
  input  logic clk,                 // P5 clock of the lane
  input  logic [SIZE-1:0] read_bits,
  input  logic [7:0] p4_index,
  input  logic [ssm_pkg::FRAC_BITS-1:0] p4_frac,
  output logic [WINDOW-1:0] p5_window,
  output logic [7:0] p5_index,
  output logic [ssm_pkg::FRAC_BITS-1:0] p5_frac
);

  localparam int HALF = WINDOW / 2;
  localparam int SPAN = SIZE + WINDOW - 1;
  localparam int TOP_WIDTH = WINDOW + 127;
  localparam int REACH = SPAN - 128;          // top-level bits with a source 128 above them

  logic [SPAN-1:0] extended;
  logic [TOP_WIDTH-1:0] shifted;
  logic [WINDOW+126:0] stage7;                // stage k has index bits k and above applied
  logic [WINDOW+62:0] stage6;
  logic [WINDOW+30:0] stage5;
  logic [WINDOW+14:0] stage4;
  logic [WINDOW+6:0] stage3;
  logic [WINDOW+2:0] stage2;
  logic [WINDOW:0] stage1;
  logic [WINDOW-1:0] window;

  // EXTENDED MAP
  // Bit j holds position (j - HALF) mod SIZE, so slot k of the window is bit index + k.
  assign extended = {read_bits[HALF-2:0], read_bits, read_bits[SIZE-1:SIZE-HALF]};

  // ROTATE BY INDEX
  // The shift runs from the top index bit down, which keeps every stage narrow. A top-stage bit
  // whose source lies past the extended map keeps its unshifted value, because an index below
  // SIZE never reads it.
  if (REACH < TOP_WIDTH) begin : g_short
    assign shifted = {extended[TOP_WIDTH-1:REACH], extended[SPAN-1:128]};
  end else begin : g_full
    assign shifted = extended[128 +: TOP_WIDTH];
  end

  assign stage7 = p4_index[7] ? shifted : extended[TOP_WIDTH-1:0];
  assign stage6 = p4_index[6] ? stage7[64 +: WINDOW + 63] : stage7[WINDOW+62:0];
  assign stage5 = p4_index[5] ? stage6[32 +: WINDOW + 31] : stage6[WINDOW+30:0];
  assign stage4 = p4_index[4] ? stage5[16 +: WINDOW + 15] : stage5[WINDOW+14:0];
  assign stage3 = p4_index[3] ? stage4[8 +: WINDOW + 7] : stage4[WINDOW+6:0];
  assign stage2 = p4_index[2] ? stage3[4 +: WINDOW + 3] : stage3[WINDOW+2:0];
  assign stage1 = p4_index[1] ? stage2[2 +: WINDOW + 1] : stage2[WINDOW:0];
  assign window = p4_index[0] ? stage1[1 +: WINDOW] : stage1[WINDOW-1:0];

  // P5 REGISTERS
  always_ff @(posedge clk) begin
    p5_window <= window;
    p5_index <= p4_index;
    p5_frac <= p4_frac;
  end

endmodule
