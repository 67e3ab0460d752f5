// Event frame sequence and buffer bookkeeping of the hitmaps.
module ssm_frame_control (
  input  logic clk,
  input  logic rst,
  input  logic marker,              // seg_frame, two clocks after the input register
  input  logic [3:0] marker_tag,
  output logic in_step,             // for the clock whose hits reach the loader
  output logic write_select,
  output logic frame_start,
  output logic read_select,         // for the tracks at P5, one clock later
  output logic frame_valid,
  output logic [3:0] frame_tag,
  output logic marker_error
);

  logic [3:0] phase;                // clocks since the last marker
  logic expected;                   // in step and sixteen clocks since the last marker
  logic previous_valid;             // the frame before the one being written
  logic [3:0] previous_tag;
  logic [3:0] current_tag;

  assign expected = in_step & (phase == 4'd15);

  // SEQUENCE
  // A marker always starts a frame. It completes the previous frame only when it was expected,
  // otherwise the previous frame was cut short or there was none.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_step <= 1'b0;
      phase <= '0;
      write_select <= 1'b0;
      frame_start <= 1'b0;
      previous_valid <= 1'b0;
      marker_error <= 1'b0;
    end else begin
      frame_start <= marker;
      if (marker) begin
        in_step <= 1'b1;
        phase <= '0;
        write_select <= ~write_select;
        previous_valid <= expected;
        marker_error <= in_step & ~expected;
      end else begin
        phase <= phase + 1'b1;
        marker_error <= expected;
        if (expected) begin
          in_step <= 1'b0;
          previous_valid <= 1'b0;
        end
      end
    end
  end

  // TAGS
  always_ff @(posedge clk) begin
    if (marker) begin
      current_tag <= marker_tag;
      previous_tag <= current_tag;
    end
  end

  // READ SIDE
  // The state of clock t is in the registers above from edge t + 3, while that clock's hits are
  // at the loader. Tracks of clock t check it at P5 one clock later. Note that previous_valid
  // is set only in step and cleared on leaving step, so frame_valid also covers out of step.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      read_select <= ~write_select;
      frame_valid <= previous_valid;
    end
  end

  always_ff @(posedge clk) begin
    frame_tag <= previous_tag;
  end

endmodule
