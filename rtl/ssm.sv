// Axial-stereo segment matcher with two track lanes.
module ssm
  import ssm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [35:0] seg_sl0,
  input  logic [35:0] seg_sl1,
  input  logic [35:0] seg_sl2,
  input  logic [35:0] seg_sl3,
  input  logic        seg_frame,
  input  logic [3:0]  seg_tag,
  input  logic        trk0_valid,
  input  logic [31:0] trk0_data,
  input  logic        trk1_valid,
  input  logic [31:0] trk1_data,
  output logic        res0_valid,
  output logic [55:0] res0_data,
  output logic        res1_valid,
  output logic [55:0] res1_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // SCAN
  // The chains are stitched after placement, so scan_in has no load here.
  assign scan_out = '0;

  // LANE WIRING
  logic [LANES-1:0]                          p0_valid;
  logic [LANES-1:0][31:0]                    p0_word;
  logic [LANES-1:0]                          p4_valid;
  logic [LANES-1:0][3:0]                     p4_tag;
  logic [LANES-1:0][SUPERLAYERS-1:0][7:0]    p4_index;
  logic [LANES-1:0][SUPERLAYERS-1:0][5:0]    p4_frac;
  logic [LANES-1:0]                          p6_frame_error;
  logic [LANES-1:0][SUPERLAYERS-1:0]         p6_found;
  logic [LANES-1:0][SUPERLAYERS-1:0][7:0]    p6_position;
  logic [LANES-1:0][SUPERLAYERS-1:0][10:0]   p6_residual;
  logic [LANES-1:0][63:0]                    crv_word;
  logic [LANES-1:0]                          crv_single;
  logic [LANES-1:0]                          crv_double;
  logic [LANES-1:0][SUPERLAYERS-1:0][31:0]   geo_word;
  logic [LANES-1:0][SUPERLAYERS-1:0]         geo_single;
  logic [LANES-1:0][SUPERLAYERS-1:0]         geo_double;
  logic [LANES-1:0][SUPERLAYERS:0]           corrected_event;
  logic [LANES-1:0][SUPERLAYERS:0]           uncorrectable_event;
  logic [LANES-1:0][SUPERLAYERS:0]           dropped_event;

  // CONFIGURATION WIRING
  logic [2:0]                                status_select;
  logic [COUNTERS-1:0]                       status_clear;
  logic [15:0]                               status_value;
  logic [LANES-1:0]                          crv_read;
  logic [LANES-1:0]                          crv_write;
  logic [7:0]                                crv_address;
  logic [63:0]                               crv_data;
  logic [LANES-1:0][SUPERLAYERS-1:0]         geo_read;
  logic [LANES-1:0][SUPERLAYERS-1:0]         geo_write;
  logic [7:0]                                geo_address;
  logic [31:0]                               geo_data;
  logic [LANES-1:0]                          reply_valid;
  logic [55:0]                               reply_data;
  logic [1:0]                                protocol_event;

  // LANES
  ssm_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .trk_valid           (trk0_valid),
    .trk_data            (trk0_data),
    .p0_valid            (p0_valid[0]),
    .p0_word             (p0_word[0]),
    .p4_valid            (p4_valid[0]),
    .p4_tag              (p4_tag[0]),
    .p4_index            (p4_index[0]),
    .p4_frac             (p4_frac[0]),
    .p6_frame_error      (p6_frame_error[0]),
    .p6_found            (p6_found[0]),
    .p6_position         (p6_position[0]),
    .p6_residual         (p6_residual[0]),
    .crv_read            (crv_read),
    .crv_write           (crv_write),
    .crv_address         (crv_address),
    .crv_data            (crv_data),
    .geo_read            (geo_read),
    .geo_write           (geo_write),
    .geo_address         (geo_address),
    .geo_data            (geo_data),
    .crv_word            (crv_word[0]),
    .crv_single          (crv_single[0]),
    .crv_double          (crv_double[0]),
    .geo_word            (geo_word[0]),
    .geo_single          (geo_single[0]),
    .geo_double          (geo_double[0]),
    .reply_valid         (reply_valid),
    .reply_data          (reply_data),
    .res_valid           (res0_valid),
    .res_data            (res0_data),
    .corrected_event     (corrected_event[0]),
    .uncorrectable_event (uncorrectable_event[0]),
    .dropped_event       (dropped_event[0])
  );

  ssm_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .trk_valid           (trk1_valid),
    .trk_data            (trk1_data),
    .p0_valid            (p0_valid[1]),
    .p0_word             (p0_word[1]),
    .p4_valid            (p4_valid[1]),
    .p4_tag              (p4_tag[1]),
    .p4_index            (p4_index[1]),
    .p4_frac             (p4_frac[1]),
    .p6_frame_error      (p6_frame_error[1]),
    .p6_found            (p6_found[1]),
    .p6_position         (p6_position[1]),
    .p6_residual         (p6_residual[1]),
    .crv_read            (crv_read),
    .crv_write           (crv_write),
    .crv_address         (crv_address),
    .crv_data            (crv_data),
    .geo_read            (geo_read),
    .geo_write           (geo_write),
    .geo_address         (geo_address),
    .geo_data            (geo_data),
    .crv_word            (crv_word[1]),
    .crv_single          (crv_single[1]),
    .crv_double          (crv_double[1]),
    .geo_word            (geo_word[1]),
    .geo_single          (geo_single[1]),
    .geo_double          (geo_double[1]),
    .reply_valid         (reply_valid),
    .reply_data          (reply_data),
    .res_valid           (res1_valid),
    .res_data            (res1_data),
    .corrected_event     (corrected_event[1]),
    .uncorrectable_event (uncorrectable_event[1]),
    .dropped_event       (dropped_event[1])
  );

  // HITMAPS
  logic [4:0]       dropped_hits;
  logic             marker_error;
  logic [LANES-1:0] frame_error_event;

  ssm_hitmaps u_hitmaps (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .seg_sl0           (seg_sl0),
    .seg_sl1           (seg_sl1),
    .seg_sl2           (seg_sl2),
    .seg_sl3           (seg_sl3),
    .seg_frame         (seg_frame),
    .seg_tag           (seg_tag),
    .p4_valid          (p4_valid),
    .p4_tag            (p4_tag),
    .p4_index          (p4_index),
    .p4_frac           (p4_frac),
    .p6_frame_error    (p6_frame_error),
    .p6_found          (p6_found),
    .p6_position       (p6_position),
    .p6_residual       (p6_residual),
    .dropped_hits      (dropped_hits),
    .marker_error      (marker_error),
    .frame_error_event (frame_error_event)
  );

  // CONFIGURATION
  ssm_config u_config (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .word_valid     (p0_valid[0]),
    .word           (p0_word[0]),
    .other_valid    (p0_valid[1]),
    .other_kind     (p0_word[1][TRK_KIND]),
    .status_select  (status_select),
    .status_clear   (status_clear),
    .status_value   (status_value),
    .crv_read       (crv_read),
    .crv_write      (crv_write),
    .crv_address    (crv_address),
    .crv_data       (crv_data),
    .geo_read       (geo_read),
    .geo_write      (geo_write),
    .geo_address    (geo_address),
    .geo_data       (geo_data),
    .crv_word       (crv_word),
    .crv_single     (crv_single),
    .crv_double     (crv_double),
    .geo_word       (geo_word),
    .geo_single     (geo_single),
    .geo_double     (geo_double),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data),
    .protocol_event (protocol_event)
  );

  // STATUS EVENTS
  // Every event is registered once before it is summed. The table events
  // arrive late in the decode cycle, and the register also keeps inputs
  // sampled after a status command out of the value it reads.
  logic [2*LANES*(SUPERLAYERS+1)-1:0] table_event;
  logic [LANES*(SUPERLAYERS+1)-1:0]   uncorrectable_flag;
  logic [4:0]                         dropped_hits_flag;
  logic [2:0]                         protocol_flag;
  logic [LANES-1:0]                   frame_error_flag;
  logic [COUNTERS-1:0][4:0]           increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_event <= '0;
      uncorrectable_flag <= '0;
      dropped_hits_flag <= '0;
      protocol_flag <= '0;
      frame_error_flag <= '0;
    end else begin
      table_event <= {dropped_event, corrected_event};
      uncorrectable_flag <= uncorrectable_event;
      dropped_hits_flag <= dropped_hits;
      protocol_flag <= {marker_error, protocol_event};
      frame_error_flag <= frame_error_event;
    end
  end

  always_comb begin
    increment = '0;
    for (int bit_index = 0; bit_index < LANES*(SUPERLAYERS+1); bit_index++) begin
      increment[CNT_CORRECTED] += 5'(table_event[bit_index]);
      increment[CNT_DROPPED_WRITES] += 5'(table_event[LANES*(SUPERLAYERS+1)+bit_index]);
      increment[CNT_UNCORRECTABLE] += 5'(uncorrectable_flag[bit_index]);
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      increment[CNT_PROTOCOL_ERRORS] += 5'(protocol_flag[bit_index]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      increment[CNT_FRAME_ERRORS] += 5'(frame_error_flag[lane]);
    end
    increment[CNT_DROPPED_HITS] = dropped_hits_flag;
  end

  // STATUS
  ssm_status u_status (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .increment   (increment),
    .clear       (status_clear),
    .read_select (status_select),
    .read_value  (status_value)
  );

endmodule
