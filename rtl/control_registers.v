// Control register file

module control_registers (
  input              clk,
  input              core_reset,
  input              scan_en,
  input              apb_reset,
  input              request_toggle,
  input        [9:0] request_address,
  input              request_write,
  input       [31:0] request_data,
  output reg         acknowledge_toggle,
  output reg  [31:0] response_data,
  output reg         response_error,
  output reg         kernel_command_valid,
  output             kernel_command_read,
  output       [7:0] kernel_command_word,
  output     [255:0] kernel_holding,
  input              kernel_command_done,
  input      [255:0] kernel_read_word,
  output             cancel_enable,
  output     [127:0] base,
  input              bin_range_error,
  input              occasion_bypassed,
  input              occasion_cancelled,
  input              pusch_late,
  input              set_unread,
  input        [5:0] status
);

  localparam ADDRESS_CONTROL = 10'h000;
  localparam ADDRESS_STATUS = 10'h001;
  localparam ADDRESS_ERROR = 10'h002;
  localparam ADDRESS_BYPASS_COUNT = 10'h003;
  localparam ADDRESS_CANCEL_COUNT = 10'h004;
  localparam ADDRESS_KERNEL_CMD = 10'h030;

  localparam STEP_IDLE = 2'd0;
  localparam STEP_EXECUTE = 2'd1;
  localparam STEP_KERNEL = 2'd2;

  genvar a;
  genvar j;

  // Synchronize the request toggle and the bridge reset
  wire request_sync;
  wire bridge_reset_sync;

  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  synchronizer #(.WIDTH(1)) u_bridge_reset_sync (
    .clk      (clk),
    .data_in  (apb_reset),
    .data_out (bridge_reset_sync)
  );

  reg was_in_reset;
  reg [1:0] step;

  always @(posedge clk) begin
    was_in_reset <= core_reset;
  end

  wire first_cycle = was_in_reset & ~core_reset;
  wire detect = (step == STEP_IDLE) & ~core_reset & ~first_cycle & ~bridge_reset_sync & (request_sync != acknowledge_toggle);

  // Capture the held access once the new request is seen
  reg  [9:0] access_address;
  reg        access_write;
  reg [31:0] access_data;
  wire       capture_clock;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (detect | core_reset),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always @(posedge capture_clock) begin
    access_address <= detect ? request_address : access_address;
    access_write <= detect ? request_write : access_write;
    access_data <= detect ? request_data : access_data;
  end

  // Decode
  wire execute = step == STEP_EXECUTE;
  wire hit_control = access_address == ADDRESS_CONTROL;
  wire hit_status = access_address == ADDRESS_STATUS;
  wire hit_error = access_address == ADDRESS_ERROR;
  wire hit_bypass_count = access_address == ADDRESS_BYPASS_COUNT;
  wire hit_cancel_count = access_address == ADDRESS_CANCEL_COUNT;
  wire hit_base = access_address[9:4] == 6'h01;
  wire hit_kernel_data = access_address[9:3] == 7'h04;
  wire hit_kernel_cmd = access_address == ADDRESS_KERNEL_CMD;
  wire mapped = hit_control | hit_status | hit_error | hit_bypass_count | hit_cancel_count | hit_base | hit_kernel_data | hit_kernel_cmd;
  wire write_strobe = execute & access_write;
  wire kernel_start = write_strobe & hit_kernel_cmd;
  wire kernel_finish = (step == STEP_KERNEL) & kernel_command_done;
  wire finish = (execute & ~kernel_start) | kernel_finish;

  always @(posedge clk) begin
    if (core_reset)
      step <= STEP_IDLE;
    else begin
      case (step)
        STEP_IDLE:
          if (detect)
            step <= STEP_EXECUTE;
        STEP_EXECUTE:
          step <= kernel_start ? STEP_KERNEL : STEP_IDLE;
        STEP_KERNEL:
          if (kernel_command_done)
            step <= STEP_IDLE;
        default:
          step <= STEP_IDLE;
      endcase
    end
  end

  // Acknowledge toggle
  always @(posedge clk) begin
    if (core_reset)
      acknowledge_toggle <= bridge_reset_sync ? 1'b0 : acknowledge_toggle;
    else if (first_cycle)
      acknowledge_toggle <= request_sync;
    else if (finish)
      acknowledge_toggle <= ~acknowledge_toggle;
    else if (bridge_reset_sync && step == STEP_IDLE)
      acknowledge_toggle <= request_sync;
  end

  // Control and status
  reg        enable;
  reg        error_bin_range;
  reg        error_pusch_late;
  reg        error_set_unread;
  reg [15:0] bypass_count;
  reg [15:0] cancel_count;

  always @(posedge clk) begin
    if (core_reset)
      enable <= 1'b0;
    else if (write_strobe & hit_control)
      enable <= access_data[0];
  end

  // Let a new range error win over a clear in the same cycle
  always @(posedge clk) begin
    if (core_reset)
      error_bin_range <= 1'b0;
    else
      error_bin_range <= bin_range_error | (error_bin_range & ~(write_strobe & hit_error & access_data[0]));
  end

  // The sequencing errors follow the same rule
  always @(posedge clk) begin
    if (core_reset) begin
      error_pusch_late <= 1'b0;
      error_set_unread <= 1'b0;
    end else begin
      error_pusch_late <= pusch_late | (error_pusch_late & ~(write_strobe & hit_error & access_data[1]));
      error_set_unread <= set_unread | (error_set_unread & ~(write_strobe & hit_error & access_data[2]));
    end
  end

  // Occasion counters, saturating, cleared by a write
  wire clear_bypass = write_strobe & hit_bypass_count;
  wire clear_cancel = write_strobe & hit_cancel_count;
  wire bypass_clock;
  wire cancel_clock;

  clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (occasion_bypassed | clear_bypass | core_reset),
    .scan_en   (scan_en),
    .gated_clk (bypass_clock)
  );

  always @(posedge bypass_clock) begin
    if (core_reset)
      bypass_count <= 16'd0;
    else if (clear_bypass)
      bypass_count <= {15'd0, occasion_bypassed};
    else if (bypass_count != 16'hFFFF)
      bypass_count <= bypass_count + 16'd1;
  end

  clock_gate u_cancel_gate (
    .clk       (clk),
    .enable    (occasion_cancelled | clear_cancel | core_reset),
    .scan_en   (scan_en),
    .gated_clk (cancel_clock)
  );

  always @(posedge cancel_clock) begin
    if (core_reset)
      cancel_count <= 16'd0;
    else if (clear_cancel)
      cancel_count <= {15'd0, occasion_cancelled};
    else if (cancel_count != 16'hFFFF)
      cancel_count <= cancel_count + 16'd1;
  end

  // Antenna bases
  generate
    for (a = 0; a < 16; a = a + 1) begin : base_register
      reg  [7:0] value;
      wire       write = write_strobe & hit_base & (access_address[3:0] == a);
      wire       value_clock;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write | core_reset),
        .scan_en   (scan_en),
        .gated_clk (value_clock)
      );

      always @(posedge value_clock) begin
        if (core_reset)
          value <= 8'd16 * a;
        else
          value <= access_data[7:0];
      end

      assign base[8 * a +: 8] = value;
    end
  endgenerate

  // Kernel holding word, loaded by APB or by a read command
  wire kernel_load = kernel_finish & kernel_command_read;

  generate
    for (j = 0; j < 8; j = j + 1) begin : kernel_data
      reg [31:0] value;
      wire       write = write_strobe & hit_kernel_data & (access_address[2:0] == j);
      wire       value_clock;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write | kernel_load | core_reset),
        .scan_en   (scan_en),
        .gated_clk (value_clock)
      );

      always @(posedge value_clock) begin
        if (core_reset)
          value <= 32'd0;
        else if (kernel_load)
          value <= kernel_read_word[32 * j +: 32];
        else
          value <= access_data;
      end

      assign kernel_holding[32 * j +: 32] = value;
    end
  endgenerate

  // Kernel command
  reg  [8:0] kernel_command;
  wire       command_clock;

  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (kernel_start | core_reset),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always @(posedge command_clock) begin
    if (core_reset)
      kernel_command <= 9'd0;
    else
      kernel_command <= access_data[8:0];
  end

  always @(posedge clk) begin
    if (core_reset)
      kernel_command_valid <= 1'b0;
    else if (kernel_start)
      kernel_command_valid <= 1'b1;
    else if (kernel_command_done)
      kernel_command_valid <= 1'b0;
  end

  assign kernel_command_read = kernel_command[8];
  assign kernel_command_word = kernel_command[7:0];
  assign cancel_enable = enable;

  // Read data
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (hit_control)
      read_value = {31'd0, enable};
    if (hit_status)
      read_value = {26'd0, status};
    if (hit_error)
      read_value = {31'd0, error_bin_range};
    if (hit_bypass_count)
      read_value = {16'd0, bypass_count};
    if (hit_cancel_count)
      read_value = {16'd0, cancel_count};
    if (hit_base)
      read_value = {24'd0, base[8 * access_address[3:0] +: 8]};
    if (hit_kernel_data)
      read_value = kernel_holding[32 * access_address[2:0] +: 32];
    if (hit_kernel_cmd)
      read_value = {23'd0, kernel_command};
  end

  // Read the sequencing errors beside the other fields
  wire [31:0] error_read = {29'd0, error_set_unread & hit_error, error_pusch_late & hit_error, 1'b0};

  // Hold the response for the bridge, also through a core reset
  wire response_clock;

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (execute | core_reset),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always @(posedge response_clock) begin
    response_data <= execute ? (access_write ? 32'd0 : read_value | error_read) : response_data;
    response_error <= execute ? ~mapped : response_error;
  end

endmodule
