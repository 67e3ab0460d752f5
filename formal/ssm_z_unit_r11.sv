// z unit of release 1.1, the reference of the z equivalence run.
module ssm_z_unit_r11 (
  input  logic               clk_p10,
  input  logic               clk_p11,
  input  logic signed [13:0] p9_rc,
  input  logic signed [12:0] p9_scale,
  output logic signed [9:0]  p11_z
);

  localparam int RC_BITS = 14;
  localparam int SCALE_BITS = 13;
  localparam int WIDTH = RC_BITS + SCALE_BITS; // product bits

  // Baugh-Wooley correction (2^26 + 2^13 + 2^12, modulo 2^27) and the
  // rounding constant 512, merged into one constant row.
  localparam logic [WIDTH-1:0] CONSTANT_ROW = (WIDTH'(1) << (WIDTH - 1))
                                            | (WIDTH'(1) << (RC_BITS - 1))
                                            | (WIDTH'(1) << (SCALE_BITS - 1))
                                            | WIDTH'(512);

  // TREE SHAPE
  // Column heights and adder counts are kept in plain vectors, one field of
  // COUNT_BITS per column and one stage after the other, because Icarus takes
  // neither array parameters nor functions that return arrays. Every table is
  // computed once into a localparam, so Verilator never repeats the reduction
  // for a lookup.
  localparam int COUNT_BITS = 6;            // field of one column count

  function automatic int product_terms(int column);
    int count;
    count = 0;
    for (int row = 0; row < SCALE_BITS; row++) begin
      if (column - row >= 0 && column - row < RC_BITS) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [WIDTH*COUNT_BITS-1:0] initial_heights();
    logic [WIDTH*COUNT_BITS-1:0] height;
    for (int column = 0; column < WIDTH; column++) begin
      height[column*COUNT_BITS +: COUNT_BITS] =
        COUNT_BITS'(product_terms(column) + int'(CONSTANT_ROW[column]));
    end
    return height;
  endfunction

  localparam logic [WIDTH*COUNT_BITS-1:0] FIRST_HEIGHT = initial_heights();

  function automatic int tallest_column();
    int tallest;
    tallest = 0;
    for (int column = 0; column < WIDTH; column++) begin
      if (int'(FIRST_HEIGHT[column*COUNT_BITS +: COUNT_BITS]) > tallest) begin
        tallest = int'(FIRST_HEIGHT[column*COUNT_BITS +: COUNT_BITS]);
      end
    end
    return tallest;
  endfunction

  // Dadda heights 2, 3, 4, 6, 9, 13, ... below the tallest column, last first.
  function automatic int stage_count(int tallest);
    int count;
    int target;
    count = 0;
    target = 2;
    while (target < tallest) begin
      count++;
      target = target * 3 / 2;
    end
    return count;
  endfunction

  localparam int STAGES = stage_count(tallest_column());
  localparam int LEVELS = STAGES + 1;       // stage inputs plus the final two rows

  function automatic int stage_target(int stage);
    int target;
    target = 2;
    for (int step = stage + 1; step < STAGES; step++) begin
      target = target * 3 / 2;
    end
    return target;
  endfunction

  // Column heights at the input of every stage and after the last one
  function automatic logic [LEVELS*WIDTH*COUNT_BITS-1:0] height_table();
    logic [LEVELS*WIDTH*COUNT_BITS-1:0] heights;
    int height;
    int removed;
    int carries;
    heights = '0;
    heights[WIDTH*COUNT_BITS-1:0] = FIRST_HEIGHT;
    for (int stage = 0; stage < STAGES; stage++) begin
      carries = 0;
      for (int column = 0; column < WIDTH; column++) begin
        height = int'(heights[(stage*WIDTH + column)*COUNT_BITS +: COUNT_BITS]);
        removed = height + carries - stage_target(stage);
        if (removed < 0) begin
          removed = 0;
        end
        heights[((stage + 1)*WIDTH + column)*COUNT_BITS +: COUNT_BITS] =
          COUNT_BITS'(height - removed + carries);
        carries = (removed + 1) / 2;
      end
    end
    return heights;
  endfunction

  localparam logic [LEVELS*WIDTH*COUNT_BITS-1:0] HEIGHTS = height_table();

  // Bits each column gives up in one stage, recovered from the heights on
  // either side of it. A full adder removes two and a half adder one, so an
  // odd count means one half adder.
  function automatic logic [STAGES*WIDTH*COUNT_BITS-1:0] removed_table();
    logic [STAGES*WIDTH*COUNT_BITS-1:0] removed_bits;
    int removed;
    int carries;
    for (int stage = 0; stage < STAGES; stage++) begin
      carries = 0;
      for (int column = 0; column < WIDTH; column++) begin
        removed = int'(HEIGHTS[(stage*WIDTH + column)*COUNT_BITS +: COUNT_BITS]) + carries
                - int'(HEIGHTS[((stage + 1)*WIDTH + column)*COUNT_BITS +: COUNT_BITS]);
        removed_bits[(stage*WIDTH + column)*COUNT_BITS +: COUNT_BITS] = COUNT_BITS'(removed);
        carries = (removed + 1) / 2;
      end
    end
    return removed_bits;
  endfunction

  localparam logic [STAGES*WIDTH*COUNT_BITS-1:0] REMOVED = removed_table();

  // TABLE LOOKUP
  function automatic int height_of(int level, int column);
    return int'(HEIGHTS[(level*WIDTH + column)*COUNT_BITS +: COUNT_BITS]);
  endfunction

  function automatic int removed_of(int stage, int column);
    return int'(REMOVED[(stage*WIDTH + column)*COUNT_BITS +: COUNT_BITS]);
  endfunction

  // COLUMN BITS
  // One vector per column rather than per stage, which simulates about twice
  // as fast in Icarus. A column of the next stage holds its sums, the kept
  // bits, then the carries from the column below.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      logic [height_of(level, column)-1:0] bits;
    end
  end

  // P10 PARTIAL PRODUCTS
  for (genvar row = 0; row < SCALE_BITS; row++) begin : g_row
    for (genvar bit_index = 0; bit_index < RC_BITS; bit_index++) begin : g_term
      localparam int COLUMN = row + bit_index;
      localparam int POSITION = (COLUMN < RC_BITS) ? row : row - (COLUMN - RC_BITS + 1);
      localparam bit INVERT = (row == SCALE_BITS - 1) != (bit_index == RC_BITS - 1);
      assign g_level[0].g_column[COLUMN].bits[POSITION] = INVERT ^ (p9_scale[row] & p9_rc[bit_index]);
    end
  end

  for (genvar column = 0; column < WIDTH; column++) begin : g_constant
    if (CONSTANT_ROW[column]) begin : g_one
      assign g_level[0].g_column[column].bits[product_terms(column)] = 1'b1;
    end
  end

  // P10 REDUCTION
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int FULL = removed_of(stage, column) / 2;
      localparam int HALF = removed_of(stage, column) % 2;
      localparam int KEPT = height_of(stage, column) - 3 * FULL - 2 * HALF;
      localparam int CARRY_OUT = (column == WIDTH - 1) ? 0
                               : height_of(stage + 1, column + 1) - (removed_of(stage, column) + 1) / 2;

      // Carries out of the top column are dropped because the product is
      // taken modulo 2^27.
      for (genvar adder = 0; adder < FULL; adder++) begin : g_full
        logic a;
        logic b;
        logic c;
        assign a = g_level[stage].g_column[column].bits[3 * adder];
        assign b = g_level[stage].g_column[column].bits[3 * adder + 1];
        assign c = g_level[stage].g_column[column].bits[3 * adder + 2];
        assign g_level[stage + 1].g_column[column].bits[adder] = a ^ b ^ c;
        if (column < WIDTH - 1) begin : g_carry
          assign g_level[stage + 1].g_column[column + 1].bits[CARRY_OUT + adder] = (a & b) | (c & (a ^ b));
        end
      end

      if (HALF == 1) begin : g_half
        logic a;
        logic b;
        assign a = g_level[stage].g_column[column].bits[3 * FULL];
        assign b = g_level[stage].g_column[column].bits[3 * FULL + 1];
        assign g_level[stage + 1].g_column[column].bits[FULL] = a ^ b;
        if (column < WIDTH - 1) begin : g_carry
          assign g_level[stage + 1].g_column[column + 1].bits[CARRY_OUT + FULL] = a & b;
        end
      end

      for (genvar kept = 0; kept < KEPT; kept++) begin : g_kept
        assign g_level[stage + 1].g_column[column].bits[FULL + HALF + kept] =
          g_level[stage].g_column[column].bits[3 * FULL + 2 * HALF + kept];
      end
    end
  end

  // P10 REGISTERS
  logic [WIDTH-1:0] p10_sum;
  logic [WIDTH-1:0] p10_carry;

  for (genvar column = 0; column < WIDTH; column++) begin : g_rows
    if (height_of(STAGES, column) > 0) begin : g_sum
      always_ff @(posedge clk_p10) begin
        p10_sum[column] <= g_level[STAGES].g_column[column].bits[0];
      end
    end else begin : g_no_sum
      assign p10_sum[column] = 1'b0;
    end

    if (height_of(STAGES, column) > 1) begin : g_carry
      always_ff @(posedge clk_p10) begin
        p10_carry[column] <= g_level[STAGES].g_column[column].bits[1];
      end
    end else begin : g_no_carry
      assign p10_carry[column] = 1'b0;
    end
  end

  // P11 FINAL ADD AND SATURATION
  logic [WIDTH-1:0] product;
  logic [9:0]       unused_low_bits;
  logic [16:0]      rounded;
  logic             overflow;
  logic [9:0]       z;

  assign product = p10_sum + p10_carry;
  assign {rounded, unused_low_bits} = product;
  assign overflow = (rounded[16:9] != '0) && (rounded[16:9] != '1);
  assign z = overflow ? {rounded[16], {9{~rounded[16]}}} : rounded[9:0];

  always_ff @(posedge clk_p11) begin
    p11_z <= z;
  end

endmodule
