// Track lane from the input register to the result register.
module ssm_lane
  import ssm_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // TRACK INPUT
  input  logic                         trk_valid,
  input  logic [31:0]                  trk_data,
  output logic                         p0_valid,
  output logic [31:0]                  p0_word,

  // HITMAPS
  output logic                         p4_valid,
  output logic [3:0]                   p4_tag,
  output logic [SUPERLAYERS-1:0][7:0]  p4_index,
  output logic [SUPERLAYERS-1:0][5:0]  p4_frac,
  input  logic                         p6_frame_error,
  input  logic [SUPERLAYERS-1:0]       p6_found,
  input  logic [SUPERLAYERS-1:0][7:0]  p6_position,
  input  logic [SUPERLAYERS-1:0][10:0] p6_residual,

  // CONFIGURATION ACCESS
  input  logic [LANES-1:0]                  crv_read,
  input  logic [LANES-1:0]                  crv_write,
  input  logic [7:0]                        crv_address,
  input  logic [63:0]                       crv_data,
  input  logic [LANES-1:0][SUPERLAYERS-1:0] geo_read,
  input  logic [LANES-1:0][SUPERLAYERS-1:0] geo_write,
  input  logic [7:0]                        geo_address,
  input  logic [31:0]                       geo_data,

  // READ TAPS AND REPLIES
  output logic [63:0]                   crv_word,
  output logic                          crv_single,
  output logic                          crv_double,
  output logic [SUPERLAYERS-1:0][31:0]  geo_word,
  output logic [SUPERLAYERS-1:0]        geo_single,
  output logic [SUPERLAYERS-1:0]        geo_double,
  input  logic [LANES-1:0]              reply_valid,
  input  logic [55:0]                   reply_data,

  // RESULT
  output logic                          res_valid,
  output logic [55:0]                   res_data,

  // STATUS EVENTS
  output logic [SUPERLAYERS:0]          corrected_event,      // bit 0 curvature, bit s+1 bank s
  output logic [SUPERLAYERS:0]          uncorrectable_event,
  output logic [SUPERLAYERS:0]          dropped_event
);

  // P0 INPUT
  logic clk_p0;
  logic p0_track;

  ssm_clock_gate u_gate_p0 (
    .clk       (clk),
    .enable    (trk_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_p0)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= trk_valid;
    end
  end

  always_ff @(posedge clk_p0) begin
    p0_word <= trk_data;
  end

  assign p0_track = p0_valid & ~p0_word[TRK_KIND];

  // P1 CURVATURE ADDRESS
  logic        clk_p1;
  logic        p1_valid;
  logic [3:0]  p1_tag;
  logic [3:0]  p1_id;
  logic [13:0] p1_phi0;
  logic        crv_macro_write;
  logic [7:0]  crv_macro_address;
  logic [63:0] crv_macro_write_data;
  logic [63:0] crv_macro_write_mask;
  logic [5:0]  crv_position;
  logic [63:0] crv_read_data;
  logic        crv_read_done;
  logic [63:0] crv_corrected;

  ssm_table_port #(
    .WIDTH (64),
    .LIMIT (256)
  ) u_crv_port (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .track_read          (p0_track),
    .track_address       (p0_word[TRK_CURV_MSB:TRK_CURV_LSB]),
    .config_read         (crv_read[LANE]),
    .config_write        (crv_write[LANE]),
    .config_address      (crv_address),
    .config_data         (crv_data),
    .check_single        (crv_single),
    .check_double        (crv_double),
    .check_corrected     (crv_corrected),
    .check_position      (crv_position),
    .macro_write         (crv_macro_write),
    .macro_address       (crv_macro_address),
    .macro_write_data    (crv_macro_write_data),
    .macro_write_mask    (crv_macro_write_mask),
    .read_done           (crv_read_done),
    .corrected_event     (corrected_event[0]),
    .uncorrectable_event (uncorrectable_event[0]),
    .dropped_event       (dropped_event[0])
  );

  // Macros are idle while scan_en is high, so that shifting never writes a
  // table word.
  ssm_sram_256x64 u_crv_table (
    .clk        (clk),
    .enable     (~scan_en),
    .write      (crv_macro_write),
    .address    (crv_macro_address),
    .write_data (crv_macro_write_data),
    .write_mask (crv_macro_write_mask),
    .read_data  (crv_read_data)
  );

  ssm_clock_gate u_gate_p1 (
    .clk       (clk),
    .enable    (p0_track),
    .scan_en   (scan_en),
    .gated_clk (clk_p1)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_track;
    end
  end

  always_ff @(posedge clk_p1) begin
    p1_tag <= p0_word[TRK_TAG_MSB:TRK_TAG_LSB];
    p1_id <= p0_word[TRK_ID_MSB:TRK_ID_LSB];
    p1_phi0 <= p0_word[TRK_PHI_MSB:0];
  end

  // P2 CURVATURE READ
  // The macro output goes straight into the capture register because the
  // read takes most of the cycle. Scrub and configuration reads use it too.
  logic        clk_p2;
  logic        clk_crv_capture;
  logic        p2_valid;
  logic [3:0]  p2_tag;
  logic [3:0]  p2_id;
  logic [13:0] p2_phi0;

  ssm_clock_gate u_gate_p2 (
    .clk       (clk),
    .enable    (p1_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_p2)
  );

  ssm_clock_gate u_gate_crv_capture (
    .clk       (clk),
    .enable    (crv_read_done),
    .scan_en   (scan_en),
    .gated_clk (clk_crv_capture)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk_p2) begin
    p2_tag <= p1_tag;
    p2_id <= p1_id;
    p2_phi0 <= p1_phi0;
  end

  always_ff @(posedge clk_crv_capture) begin
    crv_word <= crv_read_data;
  end

  // P3 CURVATURE DECODE
  logic                                clk_p3;
  logic [56:0]                         crv_decoded;
  logic                                p3_valid;
  logic [3:0]                          p3_tag;
  logic [3:0]                          p3_id;
  logic [13:0]                         p3_phi0;
  logic [SUPERLAYERS-1:0][PHI_BITS-1:0] p3_shift;
  logic                                p3_table_error;

  ssm_secded_decode u_crv_decode (
    .codeword     (crv_word),
    .data         (crv_decoded),
    .corrected    (crv_corrected),
    .error_position (crv_position),
    .single_error (crv_single),
    .double_error (crv_double)
  );

  ssm_clock_gate u_gate_p3 (
    .clk       (clk),
    .enable    (p2_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_p3)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk_p3) begin
    p3_tag <= p2_tag;
    p3_id <= p2_id;
    p3_phi0 <= p2_phi0;
    p3_shift <= crv_decoded[SUPERLAYERS*PHI_BITS-1:0];
    p3_table_error <= crv_double;
  end

  // P4 PHI PREDICTION
  logic                         clk_p4;
  logic [SUPERLAYERS-1:0][7:0]  phi_index;
  logic [SUPERLAYERS-1:0][5:0]  phi_fraction;
  logic [3:0]                   p4_id;
  logic                         p4_table_error;

  for (genvar s = 0; s < SUPERLAYERS; s++) begin : g_phi
    ssm_phi_predictor #(
      .SIZE (sl_size(s))
    ) u_phi (
      .phi0     (p3_phi0),
      .shift    (p3_shift[s]),
      .index    (phi_index[s]),
      .fraction (phi_fraction[s])
    );
  end

  ssm_clock_gate u_gate_p4 (
    .clk       (clk),
    .enable    (p3_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_p4)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk_p4) begin
    p4_tag <= p3_tag;
    p4_id <= p3_id;
    p4_table_error <= p3_table_error;
    p4_index <= phi_index;
    p4_frac <= phi_fraction;
  end

  // P5 AND P6 WINDOW AND SELECTION
  logic       clk_p5;
  logic       clk_p6;
  logic       p5_valid;
  logic [3:0] p5_tag;
  logic [3:0] p5_id;
  logic       p5_table_error;
  logic       p6_valid;
  logic [3:0] p6_tag;
  logic [3:0] p6_id;
  logic       p6_table_error;

  ssm_clock_gate u_gate_p5 (
    .clk       (clk),
    .enable    (p4_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_p5)
  );

  ssm_clock_gate u_gate_p6 (
    .clk       (clk),
    .enable    (p5_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_p6)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
    end
  end

  always_ff @(posedge clk_p5) begin
    p5_tag <= p4_tag;
    p5_id <= p4_id;
    p5_table_error <= p4_table_error;
  end

  always_ff @(posedge clk_p6) begin
    p6_tag <= p5_tag;
    p6_id <= p5_id;
    p6_table_error <= p5_table_error;
  end

  // P7 GEOMETRY ADDRESS
  // The hitmaps clear every found flag on a frame error, so only a curvature
  // double error has to be masked here.
  logic                          clk_p7;
  logic [SUPERLAYERS-1:0]        geo_track_read;
  logic                          p7_valid;
  logic [3:0]                    p7_tag;
  logic [3:0]                    p7_id;
  logic                          p7_table_error;
  logic                          p7_frame_error;
  logic [SUPERLAYERS-1:0]        p7_found;
  logic [SUPERLAYERS-1:0][10:0]  p7_residual;

  assign geo_track_read = {SUPERLAYERS{p6_valid & ~p6_table_error}} & p6_found;

  ssm_clock_gate u_gate_p7 (
    .clk       (clk),
    .enable    (p6_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_p7)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p7_valid <= 1'b0;
    end else begin
      p7_valid <= p6_valid;
    end
  end

  always_ff @(posedge clk_p7) begin
    p7_tag <= p6_tag;
    p7_id <= p6_id;
    p7_table_error <= p6_table_error;
    p7_frame_error <= p6_frame_error;
    p7_found <= geo_track_read;
    p7_residual <= p6_residual;
  end

  // GEOMETRY BANKS
  logic [SUPERLAYERS-1:0]        geo_macro_write;
  logic [SUPERLAYERS-1:0][7:0]   geo_macro_address;
  logic [SUPERLAYERS-1:0][31:0]  geo_macro_write_data;
  logic [SUPERLAYERS-1:0][31:0]  geo_macro_write_mask;
  logic [SUPERLAYERS-1:0][4:0]   geo_position;
  logic [SUPERLAYERS-1:0][31:0]  geo_read_data;
  logic [SUPERLAYERS-1:0]        geo_read_done;
  logic [SUPERLAYERS-1:0][25:0]  geo_decoded;
  logic [SUPERLAYERS-1:0][31:0]  geo_corrected;

  for (genvar s = 0; s < SUPERLAYERS; s++) begin : g_bank
    logic        clk_capture;
    logic [31:0] captured;

    ssm_table_port #(
      .WIDTH (32),
      .LIMIT (sl_size(s))
    ) u_port (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .track_read          (geo_track_read[s]),
      .track_address       (p6_position[s]),
      .config_read         (geo_read[LANE][s]),
      .config_write        (geo_write[LANE][s]),
      .config_address      (geo_address),
      .config_data         (geo_data),
      .check_single        (geo_single[s]),
      .check_double        (geo_double[s]),
      .check_corrected     (geo_corrected[s]),
      .check_position      (geo_position[s]),
      .macro_write         (geo_macro_write[s]),
      .macro_address       (geo_macro_address[s]),
      .macro_write_data    (geo_macro_write_data[s]),
      .macro_write_mask    (geo_macro_write_mask[s]),
      .read_done           (geo_read_done[s]),
      .corrected_event     (corrected_event[s+1]),
      .uncorrectable_event (uncorrectable_event[s+1]),
      .dropped_event       (dropped_event[s+1])
    );

    ssm_clock_gate u_gate_capture (
      .clk       (clk),
      .enable    (geo_read_done[s]),
      .scan_en   (scan_en),
      .gated_clk (clk_capture)
    );

    always_ff @(posedge clk_capture) begin
      captured <= geo_read_data[s];
    end

    assign geo_word[s] = captured;

    ssm_secded_decode #(
      .N (32),
      .K (26)
    ) u_decode (
      .codeword     (geo_word[s]),
      .data         (geo_decoded[s]),
      .corrected    (geo_corrected[s]),
      .error_position (geo_position[s]),
      .single_error (geo_single[s]),
      .double_error (geo_double[s])
    );
  end

  ssm_sram_256x32 u_geo_sl0 (
    .clk        (clk),
    .enable     (~scan_en),
    .write      (geo_macro_write[0]),
    .address    (geo_macro_address[0]),
    .write_data (geo_macro_write_data[0]),
    .write_mask (geo_macro_write_mask[0]),
    .read_data  (geo_read_data[0])
  );

  ssm_sram_256x32 u_geo_sl1 (
    .clk        (clk),
    .enable     (~scan_en),
    .write      (geo_macro_write[1]),
    .address    (geo_macro_address[1]),
    .write_data (geo_macro_write_data[1]),
    .write_mask (geo_macro_write_mask[1]),
    .read_data  (geo_read_data[1])
  );

  ssm_sram_256x32 u_geo_sl2 (
    .clk        (clk),
    .enable     (~scan_en),
    .write      (geo_macro_write[2]),
    .address    (geo_macro_address[2]),
    .write_data (geo_macro_write_data[2]),
    .write_mask (geo_macro_write_mask[2]),
    .read_data  (geo_read_data[2])
  );

  ssm_sram_256x32 u_geo_sl3 (
    .clk        (clk),
    .enable     (~scan_en),
    .write      (geo_macro_write[3]),
    .address    (geo_macro_address[3]),
    .write_data (geo_macro_write_data[3]),
    .write_mask (geo_macro_write_mask[3]),
    .read_data  (geo_read_data[3])
  );

  // P8 GEOMETRY READ
  logic                          clk_p8;
  logic                          p8_valid;
  logic [3:0]                    p8_tag;
  logic [3:0]                    p8_id;
  logic                          p8_table_error;
  logic                          p8_frame_error;
  logic [SUPERLAYERS-1:0]        p8_found;
  logic [SUPERLAYERS-1:0][10:0]  p8_residual;

  ssm_clock_gate u_gate_p8 (
    .clk       (clk),
    .enable    (p7_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_p8)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p8_valid <= 1'b0;
    end else begin
      p8_valid <= p7_valid;
    end
  end

  always_ff @(posedge clk_p8) begin
    p8_tag <= p7_tag;
    p8_id <= p7_id;
    p8_table_error <= p7_table_error;
    p8_frame_error <= p7_frame_error;
    p8_found <= p7_found;
    p8_residual <= p7_residual;
  end

  // P9 GEOMETRY DECODE AND RESIDUAL
  logic                                   clk_p9;
  logic [SUPERLAYERS-1:0]                 geo_bad;
  logic                                   p9_valid;
  logic [3:0]                             p9_tag;
  logic [3:0]                             p9_id;
  logic                                   p9_table_error;
  logic                                   p9_frame_error;
  logic [SUPERLAYERS-1:0]                 p9_found;
  logic [SUPERLAYERS-1:0][13:0]           p9_rc;
  logic [SUPERLAYERS-1:0][SCALE_BITS-1:0] p9_scale;
  logic [SUPERLAYERS-1:0][13:0]           rc;
  logic [SUPERLAYERS-1:0][SCALE_BITS-1:0] scale;

  assign geo_bad = p8_found & geo_double;

  for (genvar s = 0; s < SUPERLAYERS; s++) begin : g_rc
    logic [10:0]            residual;
    logic [OFFSET_BITS-1:0] offset;

    assign residual = p8_residual[s];
    assign offset = geo_decoded[s][OFFSET_BITS-1:0];
    assign rc[s] = {{3{residual[10]}}, residual} - {offset[OFFSET_BITS-1], offset};
    assign scale[s] = geo_decoded[s][OFFSET_BITS+SCALE_BITS-1:OFFSET_BITS];
  end

  ssm_clock_gate u_gate_p9 (
    .clk       (clk),
    .enable    (p8_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_p9)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p9_valid <= 1'b0;
    end else begin
      p9_valid <= p8_valid;
    end
  end

  always_ff @(posedge clk_p9) begin
    p9_tag <= p8_tag;
    p9_id <= p8_id;
    p9_table_error <= p8_table_error | (|geo_bad);
    p9_frame_error <= p8_frame_error;
    p9_found <= p8_found & ~geo_bad;
    p9_rc <= rc;
    p9_scale <= scale;
  end

  // P10 AND P11 Z CONVERSION
  logic                               clk_p10;
  logic                               clk_p11;
  logic                               p10_valid;
  logic [3:0]                         p10_tag;
  logic [3:0]                         p10_id;
  logic                               p10_table_error;
  logic                               p10_frame_error;
  logic [SUPERLAYERS-1:0]             p10_found;
  logic                               p11_valid;
  logic [3:0]                         p11_tag;
  logic [3:0]                         p11_id;
  logic                               p11_table_error;
  logic                               p11_frame_error;
  logic [SUPERLAYERS-1:0]             p11_found;
  logic [SUPERLAYERS-1:0][Z_BITS-1:0] p11_z;

  ssm_clock_gate u_gate_p10 (
    .clk       (clk),
    .enable    (p9_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_p10)
  );

  ssm_clock_gate u_gate_p11 (
    .clk       (clk),
    .enable    (p10_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_p11)
  );

  for (genvar s = 0; s < SUPERLAYERS; s++) begin : g_z
    ssm_z_unit u_z (
      .clk_p10  (clk_p10),
      .clk_p11  (clk_p11),
      .p9_rc    (p9_rc[s]),
      .p9_scale (p9_scale[s]),
      .p11_z    (p11_z[s])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p10_valid <= 1'b0;
      p11_valid <= 1'b0;
    end else begin
      p10_valid <= p9_valid;
      p11_valid <= p10_valid;
    end
  end

  always_ff @(posedge clk_p10) begin
    p10_tag <= p9_tag;
    p10_id <= p9_id;
    p10_table_error <= p9_table_error;
    p10_frame_error <= p9_frame_error;
    p10_found <= p9_found;
  end

  always_ff @(posedge clk_p11) begin
    p11_tag <= p10_tag;
    p11_id <= p10_id;
    p11_table_error <= p10_table_error;
    p11_frame_error <= p10_frame_error;
    p11_found <= p10_found;
  end

  // P12 RESULT
  // The data register is loaded with zero when nothing leaves, so its group
  // stays enabled for one clock after the last word and during reset.
  logic                                 clk_p12;
  logic                                 reply_here;
  logic [55:0]                          result;
  logic [SUPERLAYERS-1:0][Z_BITS:0]     result_superlayer;

  assign reply_here = reply_valid[LANE];

  for (genvar s = 0; s < SUPERLAYERS; s++) begin : g_result
    assign result_superlayer[s] = {p11_found[s], p11_z[s] & {Z_BITS{p11_found[s]}}};
  end

  assign result = {1'b0, p11_table_error, p11_frame_error, p11_tag, p11_id, 1'b0,
                   result_superlayer[3], result_superlayer[2], result_superlayer[1],
                   result_superlayer[0]};

  ssm_clock_gate u_gate_p12 (
    .clk       (clk),
    .enable    (p11_valid | reply_here | res_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (clk_p12)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= p11_valid | reply_here;
    end
  end

  always_ff @(posedge clk_p12) begin
    if (rst) begin
      res_data <= '0;
    end else if (p11_valid) begin
      res_data <= result;
    end else if (reply_here) begin
      res_data <= reply_data;
    end else begin
      res_data <= '0;
    end
  end

endmodule
