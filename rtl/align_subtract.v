// Align and subtract

module align_subtract #(
  parameter LANES = 8
) (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  input  wire        bin_first,
  input  wire [31:0] bin_data,
  input  wire [15:0] bin_user,
  input  wire        bin_last,
  input  wire        bin_cancel,

  input  wire        sum_valid,
  input  wire [31:0] sum_i,
  input  wire [31:0] sum_q,

  output reg         result_valid,
  output reg  [31:0] result_data,
  output reg  [15:0] result_user,
  output reg         result_last
);

  localparam GROUPS = 16 / LANES;
  localparam ROOT_STAGE = 9;
  localparam DEPTH = 10 + GROUPS;

  // Bin valid and cancel flag, one stage per cycle after the port registers
  wire [DEPTH:0]   valid_chain;
  wire [DEPTH-1:2] cancel_chain;
  reg  [DEPTH:1]   stage_valid;

  assign valid_chain[0] = bin_first;
  assign valid_chain[DEPTH:1] = stage_valid;
  assign cancel_chain[2] = bin_cancel;

  // Shift the chains only while a bin is in them
  // With every valid bit low, a shift would load the same zeros that the registers hold.
  wire chain_clock;

  clock_gate u_gate_chain (
    .clk       (clk),
    .enable    ((|valid_chain) | core_reset),
    .scan_en   (scan_en),
    .gated_clk (chain_clock)
  );

  always @(posedge chain_clock) begin
    if (core_reset)
      stage_valid <= {DEPTH{1'b0}};
    else
      stage_valid <= valid_chain[DEPTH-1:0];
  end

  genvar stage;
  generate
    for (stage = 3; stage < DEPTH; stage = stage + 1) begin : g_cancel
      reg stage_cancel;

      always @(posedge chain_clock) begin
        stage_cancel <= cancel_chain[stage - 1];
      end

      assign cancel_chain[stage] = stage_cancel;
    end
  endgenerate

  // Raw bins in a ring of slots, written as they arrive and read DEPTH - 1 cycles later
  // A bin arrives at most every GROUPS cycles, so at most (DEPTH - 2) / GROUPS + 1 bins are in the ring (6 at L = 8, 4 at L = 4).
  localparam SLOTS = 8;

  reg  [2:0]          write_slot;
  reg  [2:0]          read_slot;
  wire [49*SLOTS-1:0] slots;

  always @(posedge clk) begin
    if (core_reset) begin
      write_slot <= 3'd0;
      read_slot <= 3'd0;
    end else begin
      write_slot <= write_slot + {2'd0, valid_chain[0]};
      read_slot <= read_slot + {2'd0, valid_chain[DEPTH-1]};
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      wire slot_clock;
      reg [48:0] payload;

      clock_gate u_gate (
        .clk       (clk),
        .enable    ((valid_chain[0] & (write_slot == slot)) | core_reset),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      always @(posedge slot_clock) begin
        payload <= {bin_last, bin_user, bin_data};
      end

      assign slots[49 * slot +: 49] = payload;
    end
  endgenerate

  // Take the bin out of its slot beside the subtraction
  wire raw_clock;
  reg [48:0] raw;

  clock_gate u_gate_raw (
    .clk       (clk),
    .enable    (valid_chain[DEPTH-1] | core_reset),
    .scan_en   (scan_en),
    .gated_clk (raw_clock)
  );

  always @(posedge raw_clock) begin
    raw <= slots[49 * read_slot +: 49];
  end

  // Accumulate the group sums beside the tree root
  wire accumulator_clock;
  wire first_group = valid_chain[ROOT_STAGE];
  reg [32:0] accumulator_i;
  reg [32:0] accumulator_q;

  clock_gate u_gate_accumulator (
    .clk       (clk),
    .enable    (sum_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clock)
  );

  always @(posedge accumulator_clock) begin
    accumulator_i <= {sum_i[31], sum_i} + (first_group ? 33'd0 : accumulator_i);
    accumulator_q <= {sum_q[31], sum_q} + (first_group ? 33'd0 : accumulator_q);
  end

  // Register the bin sum in the east, zero for a bin that is not cancelled
  wire bin_sum_clock;
  reg [24:0] bin_sum_i;
  reg [24:0] bin_sum_q;

  clock_gate u_gate_bin_sum (
    .clk       (clk),
    .enable    (valid_chain[DEPTH - 1] | core_reset),
    .scan_en   (scan_en),
    .gated_clk (bin_sum_clock)
  );

  always @(posedge bin_sum_clock) begin
    bin_sum_i <= cancel_chain[DEPTH - 1] ? accumulator_i[32:8] : 25'd0;
    bin_sum_q <= cancel_chain[DEPTH - 1] ? accumulator_q[32:8] : 25'd0;
  end

  // Subtract the rounded estimate, with its half-up carry folded into the subtraction
  wire [15:0] raw_i = raw[15:0];
  wire [15:0] raw_q = raw[31:16];
  wire [24:0] difference_i = {{9{raw_i[15]}}, raw_i} + ~{bin_sum_i[24], bin_sum_i[24:1]} + {24'd0, ~bin_sum_i[0]};
  wire [24:0] difference_q = {{9{raw_q[15]}}, raw_q} + ~{bin_sum_q[24], bin_sum_q[24:1]} + {24'd0, ~bin_sum_q[0]};

  // Saturate to 16 bits
  wire overflow_i = difference_i[24:15] != {10{difference_i[24]}};
  wire overflow_q = difference_q[24:15] != {10{difference_q[24]}};
  wire [15:0] clean_i = overflow_i ? {difference_i[24], {15{~difference_i[24]}}} : difference_i[15:0];
  wire [15:0] clean_q = overflow_q ? {difference_q[24], {15{~difference_q[24]}}} : difference_q[15:0];

  wire result_clock;

  clock_gate u_gate_result (
    .clk       (clk),
    .enable    (valid_chain[DEPTH] | core_reset),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always @(posedge result_clock) begin
    result_data <= {clean_q, clean_i};
    result_user <= raw[47:32];
    result_last <= raw[48];
  end

  always @(posedge clk) begin
    if (core_reset)
      result_valid <= 1'b0;
    else
      result_valid <= valid_chain[DEPTH];
  end

endmodule
