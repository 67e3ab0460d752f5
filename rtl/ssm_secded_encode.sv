// SEC-DED encoder, (64,57) for curvature words and (32,26) for geometry words.
module ssm_secded_encode #(
  parameter int N = 64,                       // codeword bits
  parameter int K = 57                        // data bits
) (
  input  logic [K-1:0] data,
  output logic [N-1:0] codeword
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

  function automatic logic [K-1:0] check_mask(int check);
    logic [K-1:0] mask;
    for (int index = 0; index < K; index++) begin
      mask[index] = ((data_position(index) >> check) & 1) != 0;
    end
    return mask;
  endfunction

  // Overall parity counts each data bit once directly and once per check bit
  // that covers it, so only data bits at positions of even weight remain.
  // Taking it from the data keeps c[0] one tree deep instead of two.
  function automatic logic [K-1:0] parity_mask();
    logic [K-1:0] mask;
    int weight;
    for (int index = 0; index < K; index++) begin
      weight = 0;
      for (int check = 0; check < R; check++) begin
        weight += (data_position(index) >> check) & 1;
      end
      mask[index] = (weight % 2) == 0;
    end
    return mask;
  endfunction

  localparam logic [K-1:0] PARITY_MASK = parity_mask();

  // CHECK BITS
  for (genvar check = 0; check < R; check++) begin : g_check
    localparam logic [K-1:0] MASK = check_mask(check);
    assign codeword[1 << check] = ^(data & MASK);
  end

  assign codeword[0] = ^(data & PARITY_MASK);

  // DATA BITS
  for (genvar index = 0; index < K; index++) begin : g_data
    localparam int POSITION = data_position(index);
    assign codeword[POSITION] = data[index];
  end

endmodule
