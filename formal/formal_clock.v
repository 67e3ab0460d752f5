// Design clock that toggles at every step of the solver's global clock.
module formal_clock (
  output reg clk
);

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
