// Segment input, hitmaps and frame logic, with the window and selection stages of both lanes.
module ssm_hitmaps
  import ssm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [35:0] seg_sl0,
  input  logic [35:0] seg_sl1,
  input  logic [35:0] seg_sl2,
  input  logic [35:0] seg_sl3,
  input  logic seg_frame,
  input  logic [3:0] seg_tag,
  input  logic [1:0] p4_valid,                // [lane]
  input  logic [1:0][3:0] p4_tag,
  input  logic [1:0][3:0][7:0] p4_index,      // [lane][superlayer]
  input  logic [1:0][3:0][5:0] p4_frac,
  output logic [1:0] p6_frame_error,
  output logic [1:0][3:0] p6_found,
  output logic [1:0][3:0][7:0] p6_position,
  output logic [1:0][3:0][10:0] p6_residual,
  output logic [4:0] dropped_hits,
  output logic marker_error,
  output logic [1:0] frame_error_event
);

  // Hits pass three registers after the input register (D = 3), so a hit sampled at clock t is
  // in the hitmap from edge t + 4, which is the state that a track sampled at t reads at P5.
  // A track in a marker clock thus sees the last clock of the frame before. The buffer is
  // cleared again at edge m + 4 for the marker m two frames later, one edge after the read of
  // a track sampled at m - 1. D = 4 would also fit, at the cost of 148 more flops.
  localparam int DELAY = 3;

  logic [3:0][35:0] segment;
  logic [15:0] segment_valid;                     // [4 * superlayer + slot]
  logic [15:0][7:0] segment_position;
  logic [DELAY:0][15:0] hit_valid;                // [stage], stage 0 is the input register
  logic [DELAY:0][15:0][7:0] hit_position;
  logic [2:0] marker_stage;
  logic [2:0][3:0] tag_stage;
  logic [15:0] out_of_range;
  logic [4:0] dropped_count;

  logic in_step;
  logic write_select;
  logic frame_start;
  logic read_select;
  logic frame_valid;
  logic [3:0] frame_tag;
  logic [1:0] load_enable;

  logic [1:0] p5_clk;
  logic [1:0] p6_clk;
  logic [1:0] p5_valid;
  logic [1:0] frame_fail;
  logic [1:0] p5_frame_error;

  logic [3:0][1:0][7:0] slice_index;               // [superlayer][lane]
  logic [3:0][1:0][5:0] slice_frac;
  logic [3:0][1:0] slice_found;
  logic [3:0][1:0][7:0] slice_position;
  logic [3:0][1:0][10:0] slice_residual;

  // HIT FIELDS
  assign segment = {seg_sl3, seg_sl2, seg_sl1, seg_sl0};

  for (genvar superlayer = 0; superlayer < 4; superlayer++) begin : g_superlayer
    localparam logic [8:0] SIZE = 9'(sl_size(superlayer));

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign segment_valid[4 * superlayer + slot] = segment[superlayer][9 * slot + 8];
      assign segment_position[4 * superlayer + slot] = segment[superlayer][9 * slot +: 8];
      assign out_of_range[4 * superlayer + slot] = hit_valid[0][4 * superlayer + slot]
                                                 & ({1'b0, hit_position[0][4 * superlayer + slot]} >= SIZE);
    end
  end

  // SEGMENT INPUT REGISTERS AND HIT DELAY
  // Clearing the valid bits while rst is high removes everything sampled from the first reset
  // clock to the first clock after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid <= '0;
      marker_stage <= '0;
    end else begin
      hit_valid <= {hit_valid[DELAY-1:0], segment_valid};
      marker_stage <= {marker_stage[1:0], seg_frame};
    end
  end

  always_ff @(posedge clk) begin
    hit_position <= {hit_position[DELAY-1:0], segment_position};
    tag_stage <= {tag_stage[1:0], seg_tag};
  end

  // DROPPED HITS
  always_comb begin
    dropped_count = '0;
    for (int slot = 0; slot < 16; slot++) begin
      dropped_count = dropped_count + 5'(out_of_range[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_hits <= '0;
    end else begin
      dropped_hits <= dropped_count;
    end
  end

  // FRAME LOGIC
  ssm_frame_control u_frame_control (
    .clk(clk),
    .rst(rst),
    .marker(marker_stage[2]),
    .marker_tag(tag_stage[2]),
    .in_step(in_step),
    .write_select(write_select),
    .frame_start(frame_start),
    .read_select(read_select),
    .frame_valid(frame_valid),
    .frame_tag(frame_tag),
    .marker_error(marker_error)
  );

  assign load_enable = {in_step & write_select, in_step & ~write_select};

  // LANE CLOCKS AND FRAME CHECK
  always_ff @(posedge clk) begin
    if (rst) begin
      p5_valid <= '0;
      frame_error_event <= '0;
    end else begin
      p5_valid <= p4_valid;
      frame_error_event <= p4_valid & frame_fail;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic p5_error;
    logic p6_error;

    ssm_clock_gate u_p5_gate (
      .clk(clk),
      .enable(p4_valid[lane]),
      .scan_en(scan_en),
      .gated_clk(p5_clk[lane])
    );

    ssm_clock_gate u_p6_gate (
      .clk(clk),
      .enable(p5_valid[lane]),
      .scan_en(scan_en),
      .gated_clk(p6_clk[lane])
    );

    assign frame_fail[lane] = ~frame_valid | (p4_tag[lane] != frame_tag);

    always_ff @(posedge p5_clk[lane]) begin
      p5_error <= frame_fail[lane];
    end

    always_ff @(posedge p6_clk[lane]) begin
      p6_error <= p5_error;
    end

    assign p5_frame_error[lane] = p5_error;
    assign p6_frame_error[lane] = p6_error;
  end

  // SUPERLAYERS
  for (genvar superlayer = 0; superlayer < 4; superlayer++) begin : g_transpose
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign slice_index[superlayer][lane] = p4_index[lane][superlayer];
      assign slice_frac[superlayer][lane] = p4_frac[lane][superlayer];
      assign p6_found[lane][superlayer] = slice_found[superlayer][lane];
      assign p6_position[lane][superlayer] = slice_position[superlayer][lane];
      assign p6_residual[lane][superlayer] = slice_residual[superlayer][lane];
    end
  end

  ssm_slice #(
    .SIZE(sl_size(0))
  ) u_slice0 (
    .clk(clk),
    .scan_en(scan_en),
    .load_enable(load_enable),
    .clear(frame_start),
    .hit_valid(hit_valid[DELAY][3:0]),
    .hit_position(hit_position[DELAY][3:0]),
    .read_select(read_select),
    .p5_clk(p5_clk),
    .p6_clk(p6_clk),
    .p4_index(slice_index[0]),
    .p4_frac(slice_frac[0]),
    .p5_frame_error(p5_frame_error),
    .p6_found(slice_found[0]),
    .p6_position(slice_position[0]),
    .p6_residual(slice_residual[0])
  );

  ssm_slice #(
    .SIZE(sl_size(1))
  ) u_slice1 (
    .clk(clk),
    .scan_en(scan_en),
    .load_enable(load_enable),
    .clear(frame_start),
    .hit_valid(hit_valid[DELAY][7:4]),
    .hit_position(hit_position[DELAY][7:4]),
    .read_select(read_select),
    .p5_clk(p5_clk),
    .p6_clk(p6_clk),
    .p4_index(slice_index[1]),
    .p4_frac(slice_frac[1]),
    .p5_frame_error(p5_frame_error),
    .p6_found(slice_found[1]),
    .p6_position(slice_position[1]),
    .p6_residual(slice_residual[1])
  );

  ssm_slice #(
    .SIZE(sl_size(2))
  ) u_slice2 (
    .clk(clk),
    .scan_en(scan_en),
    .load_enable(load_enable),
    .clear(frame_start),
    .hit_valid(hit_valid[DELAY][11:8]),
    .hit_position(hit_position[DELAY][11:8]),
    .read_select(read_select),
    .p5_clk(p5_clk),
    .p6_clk(p6_clk),
    .p4_index(slice_index[2]),
    .p4_frac(slice_frac[2]),
    .p5_frame_error(p5_frame_error),
    .p6_found(slice_found[2]),
    .p6_position(slice_position[2]),
    .p6_residual(slice_residual[2])
  );

  ssm_slice #(
    .SIZE(sl_size(3))
  ) u_slice3 (
    .clk(clk),
    .scan_en(scan_en),
    .load_enable(load_enable),
    .clear(frame_start),
    .hit_valid(hit_valid[DELAY][15:12]),
    .hit_position(hit_position[DELAY][15:12]),
    .read_select(read_select),
    .p5_clk(p5_clk),
    .p6_clk(p6_clk),
    .p4_index(slice_index[3]),
    .p4_frac(slice_frac[3]),
    .p5_frame_error(p5_frame_error),
    .p6_found(slice_found[3]),
    .p6_position(slice_position[3]),
    .p6_residual(slice_residual[3])
  );

endmodule
