// Double-buffered hitmap of one superlayer.
module ssm_hitmap #(
  parameter int SIZE = 160
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [1:0] load_enable,   // [buffer], the write buffer while in step
  input  logic clear,
  input  logic [SIZE-1:0] hit_set,
  output logic [SIZE-1:0] buffer0,
  output logic [SIZE-1:0] buffer1
);

  logic buffer0_clk;
  logic buffer1_clk;

  // CLOCK GATES
  // Only the write buffer is clocked, and only while in step.
  ssm_clock_gate u_gate0 (
    .clk(clk),
    .enable(load_enable[0]),
    .scan_en(scan_en),
    .gated_clk(buffer0_clk)
  );

  ssm_clock_gate u_gate1 (
    .clk(clk),
    .enable(load_enable[1]),
    .scan_en(scan_en),
    .gated_clk(buffer1_clk)
  );

  // BUFFERS
  always_ff @(posedge buffer0_clk) begin
    buffer0 <= hit_set | (buffer0 & ~{SIZE{clear}});
  end

  always_ff @(posedge buffer1_clk) begin
    buffer1 <= hit_set | (buffer1 & ~{SIZE{clear}});
  end

endmodule
