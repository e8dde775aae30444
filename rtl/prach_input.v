// PRACH input

module prach_input #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         s_prach_tvalid,
  output reg          s_prach_tready,
  input  wire [31:0]  s_prach_tdata,
  input  wire [15:0]  s_prach_tuser,
  input  wire         s_prach_tlast,

  input  wire         cancel_enable,
  input  wire         kernel_command_valid,
  input  wire         credit_one,
  input  wire         credit_two,
  output reg          bin_range_error,

  output reg          prach_start,
  output wire [1:0]   prach_start_tag,
  input  wire         read_valid,
  input  wire [127:0] read_base,

  output wire         kernel_read_enable,
  output wire [7:0]   kernel_read_address,

  output wire         lane_load,
  output wire [7:0]   antenna_base,
  output wire         bin_cancel_next,
  output reg          group_valid,
  output reg          group_entry,

  output reg          bin_first,
  output reg  [31:0]  bin_data,
  output reg  [15:0]  bin_user,
  output reg          bin_last,
  output reg          bin_cancel
);

  localparam GROUPS = 16 / LANES;
  localparam GROUP_BITS = (GROUPS > 2) ? 2 : 1;

  wire accept = s_prach_tvalid & s_prach_tready;

  // Flags captured with the bin
  reg bin_taken;
  reg bin_enable;

  // State across bins
  reg taken;
  reg next_starts;

  // Bin cadence
  reg                  port_valid;
  reg [GROUP_BITS-1:0] group;
  reg                  bin_second;

  // Load the port registers on each accepted beat
  wire port_clock;

  clock_gate u_gate_port (
    .clk       (clk),
    .enable    (accept | core_reset),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always @(posedge port_clock) begin
    bin_data <= s_prach_tdata;
    bin_user <= s_prach_tuser;
    bin_last <= s_prach_tlast;
    bin_taken <= taken;
    bin_enable <= cancel_enable;
  end

  // Take the stream from the bin after the first TLAST
  always @(posedge clk) begin
    if (core_reset) begin
      taken <= 1'b0;
      next_starts <= 1'b0;
    end else if (accept) begin
      taken <= taken | s_prach_tlast;
      next_starts <= s_prach_tlast;
    end
  end

  // Count tap groups while a bin is held
  always @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      group <= {GROUP_BITS{1'b0}};
    end else if (accept) begin
      port_valid <= 1'b1;
      group <= {GROUP_BITS{1'b0}};
    end else if (port_valid) begin
      port_valid <= ~&group;
      group <= group + 1'b1;
    end
  end

  // Reopen the port so that the next bin follows the last tap group
  wire cadence_ready;

  generate
    if (GROUPS == 2) begin : g_two_groups
      assign cadence_ready = 1'b1;
    end else begin : g_four_groups
      assign cadence_ready = ~port_valid | group[1];
    end
  endgenerate

  // Take the output buffer's credit for two more bins after an accepted bin, since that bin is not yet in the count,
  // and its credit for one more otherwise
  wire credit = bin_first ? credit_two : credit_one;

  always @(posedge clk) begin
    if (core_reset)
      s_prach_tready <= 1'b0;
    else
      s_prach_tready <= ~accept & cadence_ready & credit & ~kernel_command_valid;
  end

  // Mark the first and second cycles of each bin
  always @(posedge clk) begin
    if (core_reset) begin
      bin_first <= 1'b0;
      bin_second <= 1'b0;
      prach_start <= 1'b0;
    end else begin
      bin_first <= accept;
      bin_second <= bin_first;
      prach_start <= accept & next_starts;
    end
  end

  assign prach_start_tag = bin_user[15:14];

  // Decode the edge bins
  wire [9:0] bin = bin_user[9:0];
  wire       edge_low = bin < 10'd64;
  wire       edge_high = (bin >= 10'd775) & (bin <= 10'd838);
  wire       edge_bin = edge_low | edge_high;
  // Subtract 711 in seven bits, since the upper edge indexes lie between 64 and 127
  wire [6:0] edge_offset = bin[6:0] - 7'd71;
  wire [6:0] edge_index = edge_low ? {1'b0, bin[5:0]} : edge_offset;

  // Read words 2e and 2e + 1
  assign kernel_read_enable = port_valid & edge_bin;
  assign kernel_read_address = {edge_index, group[GROUP_BITS-1]};

  // Flag a bin out of the grid
  always @(posedge clk) begin
    if (core_reset)
      bin_range_error <= 1'b0;
    else
      bin_range_error <= bin_first & (bin > 10'd838);
  end

  // Register the cancel flag of the bin
  wire bin_clock;

  clock_gate u_gate_bin (
    .clk       (clk),
    .enable    (bin_second | core_reset),
    .scan_en   (scan_en),
    .gated_clk (bin_clock)
  );

  assign bin_cancel_next = edge_bin & bin_taken & bin_enable & read_valid;

  always @(posedge bin_clock) begin
    if (core_reset) begin
      bin_cancel <= 1'b0;
    end else begin
      bin_cancel <= bin_cancel_next;
    end
  end

  // Load the lanes' copies of the base, set and cancel flag at the same edge
  wire [3:0] antenna = bin_user[13:10];

  assign lane_load = bin_second;
  assign antenna_base = read_base[8 * antenna +: 8];

  // Delay the tap groups to the kernel macros' read data; each lane delays them once more
  always @(posedge clk) begin
    if (core_reset)
      group_valid <= 1'b0;
    else
      group_valid <= port_valid;
  end

  always @(posedge clk) begin
    group_entry <= group[0];
  end

endmodule
