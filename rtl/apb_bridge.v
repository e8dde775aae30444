// APB bridge

module apb_bridge (
  input             pclk,
  input             apb_reset,
  input             scan_en,
  input             core_reset,
  input      [11:0] paddr,
  input             psel,
  input             penable,
  input             pwrite,
  input      [31:0] pwdata,
  output reg [31:0] prdata,
  output reg        pready,
  output reg        pslverr,
  output reg        request_toggle,
  output reg  [9:0] request_address,
  output reg        request_write,
  output reg [31:0] request_data,
  input             acknowledge_toggle,
  input      [31:0] response_data,
  input             response_error
);

  // Synchronize the acknowledge toggle and the core reset
  wire acknowledge_sync;
  wire core_reset_sync;

  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  synchronizer #(.WIDTH(1)) u_core_reset_sync (
    .clk      (pclk),
    .data_in  (core_reset),
    .data_out (core_reset_sync)
  );

  reg was_in_reset;
  reg armed;
  reg waiting;

  always @(posedge pclk) begin
    was_in_reset <= apb_reset;
  end

  wire first_cycle = was_in_reset & ~apb_reset;
  wire setup_phase = psel & ~penable;
  wire access_phase = psel & penable & ~pready;
  wire toggles_equal = acknowledge_sync == request_toggle;

  // Classify the access phase
  wire idle_access = access_phase & ~waiting & ~apb_reset & ~first_cycle;
  wire start = idle_access & armed & ~core_reset_sync & toggles_equal;
  wire fail_new = idle_access & (~armed | core_reset_sync);
  wire complete = waiting & toggles_equal;
  wire fail_waiting = waiting & ~toggles_equal & core_reset_sync;
  wire finish = complete | fail_waiting | fail_new;

  // Arm on a setup phase, also in reset, so that an access phase held across a reset is never started
  always @(posedge pclk) begin
    armed <= setup_phase | (armed & psel & ~start & ~fail_new);
  end

  always @(posedge pclk) begin
    if (apb_reset)
      waiting <= 1'b0;
    else if (start)
      waiting <= 1'b1;
    else if (complete | fail_waiting)
      waiting <= 1'b0;
  end

  // Request toggle
  always @(posedge pclk) begin
    if (apb_reset)
      request_toggle <= core_reset_sync ? 1'b0 : request_toggle;
    else if (first_cycle)
      request_toggle <= acknowledge_sync;
    else if (start)
      request_toggle <= ~request_toggle;
  end

  // Hold the access for the core, also through a reset of the bridge
  wire request_clock;

  clock_gate u_request_gate (
    .clk       (pclk),
    .enable    (start | apb_reset),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always @(posedge request_clock) begin
    request_address <= start ? paddr[11:2] : request_address;
    request_write <= start ? pwrite : request_write;
    request_data <= start ? pwdata : request_data;
  end

  // Transfer end
  always @(posedge pclk) begin
    if (apb_reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= finish;
      pslverr <= fail_waiting | fail_new | (complete & response_error);
    end
  end

  wire read_clock;

  clock_gate u_read_gate (
    .clk       (pclk),
    .enable    (finish | apb_reset),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always @(posedge read_clock) begin
    if (apb_reset)
      prdata <= 32'd0;
    else
      prdata <= complete ? response_data : 32'd0;
  end

endmodule
