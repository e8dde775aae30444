// Reset synchronizer

module reset_synchronizer (
  input  wire clk,
  input  wire reset_n_in,
  output wire reset_out
);

  reg stage_1;
  reg stage_2;

  // Assert and release on clock edges, because the scan flops have no asynchronous reset
  always @(posedge clk) begin
    stage_1 <= ~reset_n_in;
    stage_2 <= stage_1;
  end

  assign reset_out = stage_2;

endmodule
