`timescale 1ns/1ps

module ssm_xcheck_tb;

  localparam int FIRST_CHECKED = 2;           // rst_n is sampled low at edge 1 only
  localparam int QUIET_CLOCKS = 200;
  localparam int BUSY_CLOCKS = 400;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [35:0] seg_sl0 = '0;
  logic [35:0] seg_sl1 = '0;
  logic [35:0] seg_sl2 = '0;
  logic [35:0] seg_sl3 = '0;
  logic seg_frame = 1'b0;
  logic [3:0] seg_tag = '0;
  logic trk0_valid = 1'b0;
  logic [31:0] trk0_data = '0;
  logic trk1_valid = 1'b0;
  logic [31:0] trk1_data = '0;
  logic res0_valid;
  logic [55:0] res0_data;
  logic res1_valid;
  logic [55:0] res1_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ssm dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_sl0(seg_sl0),
    .seg_sl1(seg_sl1),
    .seg_sl2(seg_sl2),
    .seg_sl3(seg_sl3),
    .seg_frame(seg_frame),
    .seg_tag(seg_tag),
    .trk0_valid(trk0_valid),
    .trk0_data(trk0_data),
    .trk1_valid(trk1_valid),
    .trk1_data(trk1_data),
    .res0_valid(res0_valid),
    .res0_data(res0_data),
    .res1_valid(res1_valid),
    .res1_data(res1_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #3.75 clk = ~clk;

  int cycle = 0;
  int unknown = 0;
  bit skip_reset = 0;
  int seed = 7;

  // CHECK
  always @(negedge clk) begin
    cycle++;
    if (cycle >= FIRST_CHECKED) begin
      if ($isunknown(res0_valid) || $isunknown(res1_valid) || $isunknown(scan_out) ||
          (res0_valid === 1'b0 && $isunknown(res0_data)) ||
          (res1_valid === 1'b0 && $isunknown(res1_data))) begin
        unknown++;
        if (unknown <= 5)
          $display("cycle %0d: res0_valid=%b res1_valid=%b scan_out=%b res0_data=%h res1_data=%h",
                   cycle, res0_valid, res1_valid, scan_out, res0_data, res1_data);
      end
    end
  end

  // TRAFFIC
  function automatic logic [35:0] hits();
    logic [35:0] slots = '0;
    for (int j = 0; j < 4; j++)
      if ($urandom(seed) % 2) slots[9 * j +: 9] = {1'b1, 8'($urandom(seed))};
    return slots;
  endfunction

  task automatic busy_clock(int phase);
    int choice = $urandom(seed) % 10;
    seg_frame = phase == 0;
    seg_tag = 4'(cycle / 16);
    seg_sl0 = hits();
    seg_sl1 = hits();
    seg_sl2 = hits();
    seg_sl3 = hits();
    trk0_valid = choice < 7;
    trk0_data = $urandom(seed);
    trk1_valid = choice < 4;
    trk1_data = {1'b0, 31'($urandom(seed))};
    if (choice >= 7) begin
      // configuration words on lane 0: data, write, read and status commands
      trk0_valid = 1'b1;
      trk0_data = {1'b1, 1'($urandom(seed)), 3'($urandom(seed) % 5), 3'($urandom(seed) % 5),
                   22'($urandom(seed))};
    end
  endtask

  task automatic quiet_clock();
    seg_frame = 1'b0;
    seg_sl0 = '0;
    seg_sl1 = '0;
    seg_sl2 = '0;
    seg_sl3 = '0;
    trk0_valid = 1'b0;
    trk1_valid = 1'b0;
  endtask

  // MAIN
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (!skip_reset) rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;

    repeat (QUIET_CLOCKS) begin
      quiet_clock();
      @(negedge clk);
    end
    for (int i = 0; i < BUSY_CLOCKS; i++) begin
      busy_clock(i % 16);
      @(negedge clk);
    end
    quiet_clock();
    repeat (20) @(negedge clk);

    if (unknown == 0) begin
      $display("PASS no unknown control output in %0d clocks after reset", cycle - FIRST_CHECKED + 1);
      $finish;
    end
    $display("FAIL %0d clocks with an unknown control output", unknown);
    $fatal(1);
  end

endmodule
