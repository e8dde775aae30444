// PUSCH re-modulator

module pusch_remodulator (
  input             clk,
  input             core_reset,
  input             scan_en,
  input             s_pusch_tvalid,
  output reg        s_pusch_tready,
  input      [63:0] s_pusch_tdata,
  input      [12:0] s_pusch_tuser,
  input             s_pusch_tlast,
  output reg        pusch_request,
  output reg  [1:0] pusch_request_tag,
  input             pusch_claim,
  input             pusch_drop,
  output reg        re_valid,
  output reg        re_last,
  output reg  [3:0] re_antenna,
  output reg  [6:0] re_index,
  output reg [31:0] re_data
);

  localparam MODE_SKIP = 2'd0;
  localparam MODE_FIRST = 2'd1;
  localparam MODE_FILL = 2'd2;
  localparam MODE_DROP = 2'd3;

  // Level magnitude in Q2.14 from the upper bits of one part
  function [15:0] level_magnitude;
    input [1:0] modulation;
    input       bit_2;
    input       bit_4;
    input       bit_6;
    begin
      casez ({modulation, bit_2, bit_4, bit_6})
        5'b00???: level_magnitude = 16'd11585;
        5'b010??: level_magnitude = 16'd5181;
        5'b011??: level_magnitude = 16'd15543;
        5'b1000?: level_magnitude = 16'd7584;
        5'b1001?: level_magnitude = 16'd2528;
        5'b1010?: level_magnitude = 16'd12641;
        5'b1011?: level_magnitude = 16'd17697;
        5'b11000: level_magnitude = 16'd6283;
        5'b11001: level_magnitude = 16'd8796;
        5'b11010: level_magnitude = 16'd3770;
        5'b11011: level_magnitude = 16'd1257;
        5'b11100: level_magnitude = 16'd13823;
        5'b11101: level_magnitude = 16'd11309;
        5'b11110: level_magnitude = 16'd16336;
        default: level_magnitude = 16'd18849;
      endcase
    end
  endfunction

  reg [1:0] mode;

  // Port registers
  reg        port_tvalid;
  reg        port_taken;
  reg  [1:0] port_tag;
  reg        port_last;
  reg  [1:0] port_modulation;
  reg  [7:0] port_bits;
  reg [15:0] port_h_i;
  reg [15:0] port_h_q;
  reg  [3:0] port_antenna;
  reg  [6:0] port_re;

  // Sample TVALID and the tag in every cycle, so that a first beat held while ready is low is seen
  always @(posedge clk) begin
    if (core_reset) begin
      port_tvalid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_tvalid <= s_pusch_tvalid;
      port_taken <= s_pusch_tready;
    end
  end

  always @(posedge clk) begin
    port_tag <= s_pusch_tuser[12:11];
  end

  // Load on ready alone, so that TVALID stays off the gate's enable
  wire port_clock;

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (s_pusch_tready | core_reset),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always @(posedge port_clock) begin
    port_last <= s_pusch_tlast;
    port_modulation <= s_pusch_tdata[41:40];
    port_bits <= s_pusch_tdata[39:32];
    port_h_q <= s_pusch_tdata[31:16];
    port_h_i <= s_pusch_tdata[15:0];
    port_antenna <= s_pusch_tuser[10:7];
    port_re <= s_pusch_tuser[6:0];
  end

  // Decode the beat that the port registers hold
  wire beat = port_tvalid & port_taken;
  wire beat_last = beat & port_last;
  wire beat_fill = beat & (mode == MODE_FILL);
  wire decided = pusch_claim | pusch_drop;

  // Stream mode
  always @(posedge clk) begin
    if (core_reset)
      mode <= MODE_SKIP;
    else if (mode == MODE_FIRST && pusch_claim)
      mode <= MODE_FILL;
    else if (mode == MODE_FIRST && pusch_drop)
      mode <= MODE_DROP;
    else if (mode != MODE_FIRST && beat_last)
      mode <= MODE_FIRST;
  end

  // Lower ready after each TLAST, raise it on a decision for the next occasion
  // Ready must fall at the edge that accepts the TLAST, or the next occasion's first beat would be taken before
  // its decision, so the pins reach this D pin through the TLAST term and nothing else.
  wire tlast_taken = s_pusch_tvalid & s_pusch_tready & s_pusch_tlast;

  always @(posedge clk) begin
    if (core_reset)
      s_pusch_tready <= 1'b0;
    else if (mode == MODE_FIRST)
      s_pusch_tready <= decided;
    else
      s_pusch_tready <= ~beat_last & ~tlast_taken;
  end

  // Request a decision on the waiting first beat
  always @(posedge clk) begin
    if (core_reset)
      pusch_request <= 1'b0;
    else
      pusch_request <= (mode == MODE_FIRST) & port_tvalid & ~decided;
  end

  always @(posedge clk) begin
    pusch_request_tag <= port_tag;
  end

  // Map the bits to the constellation point
  wire [15:0] magnitude_i = level_magnitude(port_modulation, port_bits[2], port_bits[4], port_bits[6]);
  wire [15:0] magnitude_q = level_magnitude(port_modulation, port_bits[3], port_bits[5], port_bits[7]);
  wire [15:0] point_i = port_bits[0] ? -magnitude_i : magnitude_i;
  wire [15:0] point_q = port_bits[1] ? -magnitude_q : magnitude_q;

  reg        map_valid;
  reg        map_last;
  reg  [3:0] map_antenna;
  reg  [6:0] map_re;
  reg [15:0] map_d_i;
  reg [15:0] map_d_q;
  reg [15:0] map_h_i;
  reg [15:0] map_h_q;
  wire       map_clock;

  clock_gate u_map_gate (
    .clk       (clk),
    .enable    (beat_fill | core_reset),
    .scan_en   (scan_en),
    .gated_clk (map_clock)
  );

  always @(posedge clk) begin
    if (core_reset)
      map_valid <= 1'b0;
    else
      map_valid <= beat_fill;
  end

  always @(posedge map_clock) begin
    map_last <= port_last;
    map_antenna <= port_antenna;
    map_re <= port_re;
    map_d_i <= point_i;
    map_d_q <= point_q;
    map_h_i <= port_h_i;
    map_h_q <= port_h_q;
  end

  // Form partial products on three slices of H, signed [15:10] and unsigned [9:5] and [4:0]
  wire signed [15:0] d_i = map_d_i;
  wire signed [15:0] d_q = map_d_q;
  wire signed  [5:0] h_i_high = map_h_i[15:10];
  wire signed  [5:0] h_q_high = map_h_q[15:10];
  wire signed  [5:0] h_i_middle = {1'b0, map_h_i[9:5]};
  wire signed  [5:0] h_q_middle = {1'b0, map_h_q[9:5]};
  wire signed  [5:0] h_i_low = {1'b0, map_h_i[4:0]};
  wire signed  [5:0] h_q_low = {1'b0, map_h_q[4:0]};
  wire signed [20:0] ii_high = d_i * h_i_high;
  wire signed [20:0] ii_middle = d_i * h_i_middle;
  wire signed [20:0] ii_low = d_i * h_i_low;
  wire signed [20:0] qq_high = d_q * h_q_high;
  wire signed [20:0] qq_middle = d_q * h_q_middle;
  wire signed [20:0] qq_low = d_q * h_q_low;
  wire signed [20:0] iq_high = d_i * h_q_high;
  wire signed [20:0] iq_middle = d_i * h_q_middle;
  wire signed [20:0] iq_low = d_i * h_q_low;
  wire signed [20:0] qi_high = d_q * h_i_high;
  wire signed [20:0] qi_middle = d_q * h_i_middle;
  wire signed [20:0] qi_low = d_q * h_i_low;

  reg        part_valid;
  reg        part_last;
  reg  [3:0] part_antenna;
  reg  [6:0] part_re;
  reg [20:0] part_ii_high;
  reg [20:0] part_ii_middle;
  reg [20:0] part_ii_low;
  reg [20:0] part_qq_high;
  reg [20:0] part_qq_middle;
  reg [20:0] part_qq_low;
  reg [20:0] part_iq_high;
  reg [20:0] part_iq_middle;
  reg [20:0] part_iq_low;
  reg [20:0] part_qi_high;
  reg [20:0] part_qi_middle;
  reg [20:0] part_qi_low;
  wire       part_clock;

  clock_gate u_part_gate (
    .clk       (clk),
    .enable    (map_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (part_clock)
  );

  always @(posedge clk) begin
    if (core_reset)
      part_valid <= 1'b0;
    else
      part_valid <= map_valid;
  end

  always @(posedge part_clock) begin
    part_last <= map_last;
    part_antenna <= map_antenna;
    part_re <= map_re;
    part_ii_high <= ii_high;
    part_ii_middle <= ii_middle;
    part_ii_low <= ii_low;
    part_qq_high <= qq_high;
    part_qq_middle <= qq_middle;
    part_qq_low <= qq_low;
    part_iq_high <= iq_high;
    part_iq_middle <= iq_middle;
    part_iq_low <= iq_low;
    part_qi_high <= qi_high;
    part_qi_middle <= qi_middle;
    part_qi_low <= qi_low;
  end

  // Join the three slices of each product
  wire [31:0] ii_product = {part_ii_high[20], part_ii_high, 10'd0} + {{6{part_ii_middle[20]}}, part_ii_middle, 5'd0} + {{11{part_ii_low[20]}}, part_ii_low};
  wire [31:0] qq_product = {part_qq_high[20], part_qq_high, 10'd0} + {{6{part_qq_middle[20]}}, part_qq_middle, 5'd0} + {{11{part_qq_low[20]}}, part_qq_low};
  wire [31:0] iq_product = {part_iq_high[20], part_iq_high, 10'd0} + {{6{part_iq_middle[20]}}, part_iq_middle, 5'd0} + {{11{part_iq_low[20]}}, part_iq_low};
  wire [31:0] qi_product = {part_qi_high[20], part_qi_high, 10'd0} + {{6{part_qi_middle[20]}}, part_qi_middle, 5'd0} + {{11{part_qi_low[20]}}, part_qi_low};

  reg        product_valid;
  reg        product_last;
  reg  [3:0] product_antenna;
  reg  [6:0] product_re;
  reg [31:0] product_ii;
  reg [31:0] product_qq;
  reg [31:0] product_iq;
  reg [31:0] product_qi;
  wire       product_clock;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (part_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  always @(posedge clk) begin
    if (core_reset)
      product_valid <= 1'b0;
    else
      product_valid <= part_valid;
  end

  always @(posedge product_clock) begin
    product_last <= part_last;
    product_antenna <= part_antenna;
    product_re <= part_re;
    product_ii <= ii_product;
    product_qq <= qq_product;
    product_iq <= iq_product;
    product_qi <= qi_product;
  end

  // Round half up and drop 16 fraction bits
  wire [31:0] rounded_i = product_ii - product_qq + 32'd32768;
  wire [31:0] rounded_q = product_iq + product_qi + 32'd32768;
  wire        re_clock;

  clock_gate u_re_gate (
    .clk       (clk),
    .enable    (product_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (re_clock)
  );

  always @(posedge clk) begin
    if (core_reset)
      re_valid <= 1'b0;
    else
      re_valid <= product_valid;
  end

  always @(posedge re_clock) begin
    re_last <= product_last;
    re_antenna <= product_antenna;
    re_index <= product_re;
    re_data <= {rounded_q[31:16], rounded_i[31:16]};
  end

endmodule
