// Shifts a random stream through all eight scan chains of the layout netlist.
`timescale 1ns/10ps

module ssm_scan_shift_tb;
  localparam integer CHAINS = 8;
  localparam real PERIOD = 40.0;          // shift mode

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  ssm dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .seg_sl0(36'b0), .seg_sl1(36'b0), .seg_sl2(36'b0), .seg_sl3(36'b0), .seg_frame(1'b0), .seg_tag(4'b0),
    .trk0_valid(1'b0), .trk0_data(32'b0), .trk1_valid(1'b0), .trk1_data(32'b0),
    .res0_valid(), .res0_data(), .res1_valid(), .res1_data()
  );

  // CHAIN SETUP
  // The generated file sets cycles, length[] and invert[] and annotates the flops.
  integer cycles;
  integer length [0:CHAINS-1];
  reg invert [0:CHAINS-1];
  `include "scan_shift_setup.vh"

  // STIMULUS AND CAPTURE
  reg sent [0:CHAINS-1][1:4095];
  reg seen [0:CHAINS-1][1:4095];
  // Runs of 4 to 35 equal bits, of random length, keep the flops from toggling
  // on most clocks, which makes the simulation several times faster. The runs
  // have no period, so a chain one flop short or long still mismatches.
  integer seed;
  reg [31:0] random_word;
  integer run [0:CHAINS-1];
  reg level [0:CHAINS-1];
  integer chain;
  integer cycle;

  initial begin
    setup;
    if (cycles > 4095) begin
      $fatal(1, "%0d shift cycles exceed the testbench's 4095", cycles);
    end
    seed = 32'h5eed_0ca1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      run[chain] = chain;
      level[chain] = chain[0];
    end

    // The clock stays low for a while first, so that every clock gate latches its enable.
    #(2 * PERIOD);
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (run[chain] == 0) begin
          random_word = $random(seed);
          level[chain] = ~level[chain];
          run[chain] = 4 + random_word[27:23];
        end
        run[chain] = run[chain] - 1;
        sent[chain][cycle] = level[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      #(PERIOD / 4);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        seen[chain][cycle] = scan_out[chain];
    end
    report;
    $finish;
  end

  // RESULTS
  // A bit driven before edge c is first seen after edge c + length - 1. The
  // output must stay unknown until the whole chain has been filled.
  integer first_known;
  integer wrong;
  integer compared;
  integer observed;

  task report;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        first_known = 0;
        wrong = 0;
        compared = 0;
        for (observed = 1; observed <= cycles; observed = observed + 1) begin
          if (first_known == 0 && seen[chain][observed] !== 1'bx)
            first_known = observed;
          if (length[chain] > 0 && observed >= length[chain]) begin
            compared = compared + 1;
            if (seen[chain][observed] !== (sent[chain][observed - length[chain] + 1] ^ invert[chain]))
              wrong = wrong + 1;
          end
        end
        $display("RESULT chain %0d length %0d first_known %0d compared %0d wrong %0d",
          chain, length[chain], first_known, compared, wrong);
      end
    end
  endtask
endmodule
