// Saturating status counters shared by both lanes.
module ssm_status
  import ssm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [5:0][4:0] increment,          // events this clock, by counter
  input  logic [5:0]      clear,              // wins over the same clock's increment
  input  logic [2:0]      read_select,
  output logic [15:0]     read_value
);

  // CLOCK GATE
  logic active;
  logic gated_clk;

  assign active = rst | (|clear) | (|increment);

  ssm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // COUNTERS
  logic [15:0] count [COUNTERS];

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic [16:0] total;

    assign total = {1'b0, count[counter]} + 17'(increment[counter]);

    always_ff @(posedge gated_clk) begin
      if (rst || clear[counter]) begin
        count[counter] <= '0;
      end else if (total[16]) begin
        count[counter] <= '1;
      end else begin
        count[counter] <= total[15:0];
      end
    end
  end

  // READ
  assign read_value = (read_select < 3'(COUNTERS)) ? count[read_select] : '0;

endmodule
