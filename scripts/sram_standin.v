// Behavioural SRAM for gate-level scan simulation, with the ports of the kit's macros.

module ssm_sram_standin #(parameter WIDTH = 32) (
  input              clock,
  input              enable,
  input              write,
  input              read,
  input  [7:0]       address,
  input  [WIDTH-1:0] data_in,
  input  [WIDTH-1:0] bit_mask,
  output [WIDTH-1:0] data_out
);
  reg [WIDTH-1:0] words [0:255];
  reg [WIDTH-1:0] read_word = 0;

  always @(posedge clock)
    if (enable) begin
      if (write)
        words[address] <= (words[address] & ~bit_mask) | (data_in & bit_mask);
      if (read)
        read_word <= words[address];
    end

  assign data_out = read_word;
endmodule

// BIST ports are left open, as the block never enables them.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input [7:0] A_ADDR,
  input [31:0] A_DIN, A_BM,
  output [31:0] A_DOUT,
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, A_BIST_BM
);
  ssm_sram_standin #(32) memory (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DOUT);
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input [7:0] A_ADDR,
  input [63:0] A_DIN, A_BM,
  output [63:0] A_DOUT,
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, A_BIST_BM
);
  ssm_sram_standin #(64) memory (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DOUT);
endmodule
