// Assumption that the clock changes in every step of a proof on several clocks.
module clock_toggle (
  input wire clk
);

  reg past_clk;

  always @($global_clock) begin
    past_clk <= clk;
  end

  always @* begin
    assume (clk != past_clk);
  end

endmodule
