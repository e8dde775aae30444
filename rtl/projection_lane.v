// Projection lane

module projection_lane #(
  parameter LANES = 8
) (
  input  wire                      clk,
  input  wire                      core_reset,
  input  wire                      scan_en,

  input  wire                      lane_load,
  input  wire [7:0]                antenna_base,
  input  wire                      read_set,
  input  wire                      bin_cancel_next,
  input  wire                      group_valid,
  input  wire                      group_entry,

  input  wire                      kernel_load,
  input  wire [256/LANES-1:0]      kernel_data,
  output reg  [256/LANES-1:0]      kernel_entries,

  output wire [16/LANES-1:0]       bank_read_enable,
  output wire [128/LANES-1:0]      bank_read_address,
  input  wire [512/LANES-1:0]      bank_read_data,

  output reg                       product_valid,
  output reg  signed [28:0]        product_i,
  output reg  signed [28:0]        product_q
);

  localparam ENTRIES = 8 / LANES;

  // Stage 2: the bin and tap group, and the lane's entries of the kernel word
  // Every lane holds its own copies of the bin's registers, so that each copy is placed beside its lane.
  // The copies are equal in every lane, and keep stops a synthesis from joining them.
  wire base_clock;
  (* keep *) reg [7:0] lane_base;
  (* keep *) reg lane_set;
  (* keep *) reg lane_cancel;
  (* keep *) reg tap_valid;

  clock_gate u_gate_base (
    .clk       (clk),
    .enable    (lane_load | core_reset),
    .scan_en   (scan_en),
    .gated_clk (base_clock)
  );

  always @(posedge base_clock) begin
    if (core_reset)
      lane_cancel <= 1'b0;
    else
      lane_cancel <= bin_cancel_next;
  end

  always @(posedge base_clock) begin
    lane_base <= antenna_base;
    lane_set <= read_set;
  end

  always @(posedge clk) begin
    if (core_reset)
      tap_valid <= 1'b0;
    else
      tap_valid <= group_valid;
  end

  wire lane_valid = tap_valid & lane_cancel;

  wire kernel_clock;

  clock_gate u_gate_kernel (
    .clk       (clk),
    .enable    (kernel_load | core_reset),
    .scan_en   (scan_en),
    .gated_clk (kernel_clock)
  );

  always @(posedge kernel_clock) begin
    kernel_entries <= kernel_data;
  end

  // Stage 3: bank access, with the coefficient registered beside it
  wire [31:0] entry;
  wire [7:0] address = lane_base + entry[31:24];
  wire address_clock;
  reg address_valid;
  reg address_set;
  reg [23:0] address_coefficient;

  clock_gate u_gate_address (
    .clk       (clk),
    .enable    (lane_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  always @(posedge address_clock) begin
    address_set <= lane_set;
    address_coefficient <= entry[23:0];
  end

  // Stage 4: bank word of the read set
  wire word_clock;
  reg word_valid;
  reg [31:0] word;
  reg [23:0] word_coefficient;
  wire [31:0] bank_word;

  clock_gate u_gate_word (
    .clk       (clk),
    .enable    (address_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always @(posedge word_clock) begin
    word <= bank_word;
    word_coefficient <= address_coefficient;
  end

  // Read bank j of either set for entry j
  genvar bank;
  generate
    if (ENTRIES == 1) begin : g_single
      assign entry = kernel_entries;
      assign bank_read_enable[0] = lane_valid & ~lane_set;
      assign bank_read_enable[1] = lane_valid & lane_set;
      assign bank_word = address_set ? bank_read_data[63:32] : bank_read_data[31:0];
    end else begin : g_pair
      (* keep *) reg lane_entry;
      reg address_entry;

      always @(posedge clk) begin
        lane_entry <= group_entry;
      end

      // Take entries 2l and 2l + 1 on consecutive cycles
      assign entry = lane_entry ? kernel_entries[63:32] : kernel_entries[31:0];
      assign bank_read_enable[0] = lane_valid & ~lane_set & ~lane_entry;
      assign bank_read_enable[1] = lane_valid & ~lane_set & lane_entry;
      assign bank_read_enable[2] = lane_valid & lane_set & ~lane_entry;
      assign bank_read_enable[3] = lane_valid & lane_set & lane_entry;
      assign bank_word = bank_read_data[32 * {address_set, address_entry} +: 32];

      always @(posedge address_clock) begin
        address_entry <= lane_entry;
      end
    end

    for (bank = 0; bank < 2 * ENTRIES; bank = bank + 1) begin : g_address
      assign bank_read_address[8 * bank +: 8] = address;
    end
  endgenerate

  // Stage 5: partial products on each byte of the RE
  wire signed [11:0] coefficient_i = word_coefficient[11:0];
  wire signed [11:0] coefficient_q = word_coefficient[23:12];
  wire signed [7:0]  x_i_high = word[15:8];
  wire signed [8:0]  x_i_low = {1'b0, word[7:0]};
  wire signed [7:0]  x_q_high = word[31:24];
  wire signed [8:0]  x_q_low = {1'b0, word[23:16]};

  wire partial_clock;
  reg partial_valid;
  reg signed [19:0] ci_xi_high;
  reg signed [19:0] ci_xi_low;
  reg signed [19:0] cq_xq_high;
  reg signed [19:0] cq_xq_low;
  reg signed [19:0] ci_xq_high;
  reg signed [19:0] ci_xq_low;
  reg signed [19:0] cq_xi_high;
  reg signed [19:0] cq_xi_low;

  clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (word_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (partial_clock)
  );

  always @(posedge partial_clock) begin
    ci_xi_high <= coefficient_i * x_i_high;
    ci_xi_low <= coefficient_i * x_i_low;
    cq_xq_high <= coefficient_q * x_q_high;
    cq_xq_low <= coefficient_q * x_q_low;
    ci_xq_high <= coefficient_i * x_q_high;
    ci_xq_low <= coefficient_i * x_q_low;
    cq_xi_high <= coefficient_q * x_i_high;
    cq_xi_low <= coefficient_q * x_i_low;
  end

  // Stage 6: complex product
  wire product_clock;

  clock_gate u_gate_product (
    .clk       (clk),
    .enable    (partial_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  wire [28:0] ci_xi_high_term = {ci_xi_high[19], ci_xi_high, 8'd0};
  wire [28:0] ci_xi_low_term = {{9{ci_xi_low[19]}}, ci_xi_low};
  wire [28:0] cq_xq_high_term = {cq_xq_high[19], cq_xq_high, 8'd0};
  wire [28:0] cq_xq_low_term = {{9{cq_xq_low[19]}}, cq_xq_low};
  wire [28:0] ci_xq_high_term = {ci_xq_high[19], ci_xq_high, 8'd0};
  wire [28:0] ci_xq_low_term = {{9{ci_xq_low[19]}}, ci_xq_low};
  wire [28:0] cq_xi_high_term = {cq_xi_high[19], cq_xi_high, 8'd0};
  wire [28:0] cq_xi_low_term = {{9{cq_xi_low[19]}}, cq_xi_low};

  always @(posedge product_clock) begin
    product_i <= ci_xi_high_term + ci_xi_low_term - cq_xq_high_term - cq_xq_low_term;
    product_q <= ci_xq_high_term + ci_xq_low_term + cq_xi_high_term + cq_xi_low_term;
  end

  // Valid bits of the stages, clocked only while a word is in the lane
  // With every valid bit low, a shift would load the same zeros that the registers hold.
  wire valid_clock;

  clock_gate u_gate_valid (
    .clk       (clk),
    .enable    (lane_valid | address_valid | word_valid | partial_valid | product_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (valid_clock)
  );

  always @(posedge valid_clock) begin
    if (core_reset) begin
      address_valid <= 1'b0;
      word_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      address_valid <= lane_valid;
      word_valid <= address_valid;
      partial_valid <= word_valid;
      product_valid <= partial_valid;
    end
  end

endmodule
