// Clock of the property proofs

module formal_clock (
  input wire clk,
  input wire scan_en
);

  // Toggle clk at every solver step, in functional mode
  always @($global_clock) begin
    assume (scan_en == 1'b0);
    if (!$initstate)
      assume (clk == !$past(clk));
  end

endmodule
