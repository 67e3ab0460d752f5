// Predicted position index and fraction of one superlayer.
module ssm_phi_predictor #(
  parameter int SIZE = 256                    // positions: 160, 192, 224 or 256
) (
  input  logic [13:0] phi0,
  input  logic [13:0] shift,
  output logic [7:0]  index,
  output logic [5:0]  fraction
);

  // SIZE TERMS
  // Every size is a sum or difference of two powers of two (160 = 128 + 32,
  // 192 = 128 + 64, 224 = 256 - 32, 256 = 256 + 0), so the multiply is one adder.
  localparam int HIGH_SHIFT = (SIZE > 192) ? 8 : 7;
  localparam int LOW_SHIFT = (SIZE == 192) ? 6 : 5;
  localparam bit HAS_LOW = SIZE != 256;
  localparam bit SUBTRACT = SIZE == 224;

  if (SIZE != 160 && SIZE != 192 && SIZE != 224 && SIZE != 256) begin : g_size_check
    $error("ssm_phi_predictor: unsupported SIZE %0d", SIZE);
  end

  // PHI
  logic [13:0] phi;

  assign phi = phi0 + shift;

  // SCALE TO POSITIONS
  logic [21:0] high_term;
  logic [21:0] low_term;
  logic [21:0] scaled;                        // phi * SIZE, 1/16384 position
  logic [7:0]  unused_low_bits;

  assign high_term = 22'(phi) << HIGH_SHIFT;
  assign low_term = HAS_LOW ? 22'(phi) << LOW_SHIFT : '0;
  assign scaled = SUBTRACT ? high_term - low_term : high_term + low_term;

  assign {index, fraction, unused_low_bits} = scaled;

endmodule
