// SEC-DED decoder, (64,57) for curvature words and (32,26) for geometry words.
module ssm_secded_decode #(
  parameter int N = 64,                       // codeword bits
  parameter int K = 57                        // data bits
) (
  input  logic [N-1:0] codeword,
  output logic [K-1:0] data,
  output logic [N-1:0] corrected,
  output logic [N-K-2:0] error_position,     // bit in error, for a single error
  output logic        single_error,
  output logic        double_error
);

  localparam int R = N - K - 1;               // Hamming check bits

  // POSITION TABLES
  function automatic int data_position(int index);
    int result;
    int count;
    result = 0;
    count = 0;
    for (int position = 1; position < N; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          result = position;
        end
        count++;
      end
    end
    return result;
  endfunction

  function automatic logic [N-1:0] syndrome_mask(int check);
    logic [N-1:0] mask;
    mask[0] = 1'b0;
    for (int position = 1; position < N; position++) begin
      mask[position] = ((position >> check) & 1) != 0;
    end
    return mask;
  endfunction

  // SYNDROME AND PARITY
  logic [R-1:0] syndrome;
  logic         parity;

  for (genvar check = 0; check < R; check++) begin : g_syndrome
    localparam logic [N-1:0] MASK = syndrome_mask(check);
    assign syndrome[check] = ^(codeword & MASK);
  end

  assign parity = ^codeword;

  // CORRECTION
  // A parity error flips the bit that the syndrome names, and syndrome 0 names
  // c[0]. Double errors leave parity clear, so nothing is flipped.
  for (genvar position = 0; position < N; position++) begin : g_correct
    assign corrected[position] = codeword[position] ^ (parity & (syndrome == R'(position)));
  end

  for (genvar index = 0; index < K; index++) begin : g_data
    localparam int POSITION = data_position(index);
    assign data[index] = corrected[POSITION];
  end

  // FLAGS
  assign error_position = syndrome;
  assign single_error = parity;
  assign double_error = (syndrome != '0) & ~parity;

endmodule
