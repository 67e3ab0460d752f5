// One superlayer: hitmap, loader, read select and the window and selection of both lanes.
module ssm_slice #(
  parameter int SIZE = 160,
  parameter int WINDOW = ssm_pkg::WINDOW
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [1:0] load_enable,   // [buffer]
  input  logic clear,
  input  logic [3:0] hit_valid,     // [slot]
  input  logic [3:0][7:0] hit_position,
  input  logic read_select,
  input  logic [1:0] p5_clk,        // [lane] gated clocks
  input  logic [1:0] p6_clk,
  input  logic [1:0][7:0] p4_index,
  input  logic [1:0][ssm_pkg::FRAC_BITS-1:0] p4_frac,
  input  logic [1:0] p5_frame_error,
  output logic [1:0] p6_found,
  output logic [1:0][7:0] p6_position,
  output logic [1:0][ssm_pkg::RESIDUAL_BITS-1:0] p6_residual
);

  logic [3:0][15:0] high_select;    // [slot] position bits 7:4, qualified by the valid bit
  logic [3:0][15:0] low_select;     // [slot] position bits 3:0
  logic [SIZE-1:0] hit_set;
  logic [SIZE-1:0] buffer0;
  logic [SIZE-1:0] buffer1;
  logic [SIZE-1:0] read_bits;

  // LOADER
  // Positions at or above SIZE decode to nothing.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign high_select[slot] = hit_valid[slot] ? 16'b1 << hit_position[slot][7:4] : 16'b0;
    assign low_select[slot] = 16'b1 << hit_position[slot][3:0];
  end

  for (genvar position = 0; position < SIZE; position++) begin : g_position
    assign hit_set[position] = (high_select[0][position / 16] & low_select[0][position % 16])
                             | (high_select[1][position / 16] & low_select[1][position % 16])
                             | (high_select[2][position / 16] & low_select[2][position % 16])
                             | (high_select[3][position / 16] & low_select[3][position % 16]);
  end

  // HITMAP
  ssm_hitmap #(
    .SIZE(SIZE)
  ) u_hitmap (
    .clk(clk),
    .scan_en(scan_en),
    .load_enable(load_enable),
    .clear(clear),
    .hit_set(hit_set),
    .buffer0(buffer0),
    .buffer1(buffer1)
  );

  // READ SELECT
  assign read_bits = read_select ? buffer1 : buffer0;

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [WINDOW-1:0] p5_window;
    logic [7:0] p5_index;
    logic [ssm_pkg::FRAC_BITS-1:0] p5_frac;

    ssm_window #(
      .SIZE(SIZE),
      .WINDOW(WINDOW)
    ) u_window (
      .clk(p5_clk[lane]),
      .read_bits(read_bits),
      .p4_index(p4_index[lane]),
      .p4_frac(p4_frac[lane]),
      .p5_window(p5_window),
      .p5_index(p5_index),
      .p5_frac(p5_frac)
    );

    ssm_selector #(
      .SIZE(SIZE),
      .WINDOW(WINDOW)
    ) u_selector (
      .clk(p6_clk[lane]),
      .p5_window(p5_window),
      .p5_index(p5_index),
      .p5_frac(p5_frac),
      .p5_frame_error(p5_frame_error[lane]),
      .p6_found(p6_found[lane]),
      .p6_position(p6_position[lane]),
      .p6_residual(p6_residual[lane])
    );
  end

endmodule
