// Adder tree

module adder_tree #(
  parameter LANES = 8
) (
  input  wire                 clk,
  input  wire                 core_reset,
  input  wire                 scan_en,

  input  wire [LANES-1:0]     product_valid,
  input  wire [29*LANES-1:0]  product_i,
  input  wire [29*LANES-1:0]  product_q,

  output reg                  sum_valid,
  output reg  [31:0]          sum_i,
  output reg  [31:0]          sum_q
);

  localparam PAIRS = LANES / 2;
  localparam QUADS = LANES / 4;

  wire [PAIRS-1:0]    pair_valid;
  wire [30*PAIRS-1:0] pair_i;
  wire [30*PAIRS-1:0] pair_q;
  wire [QUADS-1:0]    quad_valid;
  wire [31*QUADS-1:0] quad_i;
  wire [31*QUADS-1:0] quad_q;

  genvar node;
  generate
    // Level 1: neighbouring lanes
    for (node = 0; node < PAIRS; node = node + 1) begin : g_pair
      wire [28:0] left_i = product_i[29 * (2 * node) +: 29];
      wire [28:0] left_q = product_q[29 * (2 * node) +: 29];
      wire [28:0] right_i = product_i[29 * (2 * node + 1) +: 29];
      wire [28:0] right_q = product_q[29 * (2 * node + 1) +: 29];
      wire both_valid = product_valid[2 * node] & product_valid[2 * node + 1];
      wire node_clock;
      reg node_valid;
      reg [29:0] node_i;
      reg [29:0] node_q;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (both_valid | core_reset),
        .scan_en   (scan_en),
        .gated_clk (node_clock)
      );

      always @(posedge node_clock) begin
        node_i <= {left_i[28], left_i} + {right_i[28], right_i};
        node_q <= {left_q[28], left_q} + {right_q[28], right_q};
      end

      always @(posedge clk) begin
        if (core_reset)
          node_valid <= 1'b0;
        else
          node_valid <= both_valid;
      end

      assign pair_valid[node] = node_valid;
      assign pair_i[30 * node +: 30] = node_i;
      assign pair_q[30 * node +: 30] = node_q;
    end

    // Level 2: one side of the centre
    for (node = 0; node < QUADS; node = node + 1) begin : g_quad
      wire [29:0] left_i = pair_i[30 * (2 * node) +: 30];
      wire [29:0] left_q = pair_q[30 * (2 * node) +: 30];
      wire [29:0] right_i = pair_i[30 * (2 * node + 1) +: 30];
      wire [29:0] right_q = pair_q[30 * (2 * node + 1) +: 30];
      wire both_valid = pair_valid[2 * node] & pair_valid[2 * node + 1];
      wire node_clock;
      reg node_valid;
      reg [30:0] node_i;
      reg [30:0] node_q;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (both_valid | core_reset),
        .scan_en   (scan_en),
        .gated_clk (node_clock)
      );

      always @(posedge node_clock) begin
        node_i <= {left_i[29], left_i} + {right_i[29], right_i};
        node_q <= {left_q[29], left_q} + {right_q[29], right_q};
      end

      always @(posedge clk) begin
        if (core_reset)
          node_valid <= 1'b0;
        else
          node_valid <= both_valid;
      end

      assign quad_valid[node] = node_valid;
      assign quad_i[31 * node +: 31] = node_i;
      assign quad_q[31 * node +: 31] = node_q;
    end

    // Level 3: root at the centre
    wire root_valid;
    wire [31:0] root_i;
    wire [31:0] root_q;
    wire root_clock;

    if (QUADS == 2) begin : g_root_sum
      assign root_valid = quad_valid[0] & quad_valid[1];
      assign root_i = {quad_i[30], quad_i[30:0]} + {quad_i[61], quad_i[61:31]};
      assign root_q = {quad_q[30], quad_q[30:0]} + {quad_q[61], quad_q[61:31]};
    end else begin : g_root_copy
      // Register the single level-2 sum once more, so that both sizes keep three levels
      assign root_valid = quad_valid[0];
      assign root_i = {quad_i[30], quad_i[30:0]};
      assign root_q = {quad_q[30], quad_q[30:0]};
    end

    clock_gate u_gate_root (
      .clk       (clk),
      .enable    (root_valid | core_reset),
      .scan_en   (scan_en),
      .gated_clk (root_clock)
    );
  endgenerate

  always @(posedge root_clock) begin
    sum_i <= root_i;
    sum_q <= root_q;
  end

  always @(posedge clk) begin
    if (core_reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= root_valid;
  end

endmodule
