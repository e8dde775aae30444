// Output buffer credit of the PRACH input

  formal_clock u_formal_clock (
    .clk     (clk),
    .scan_en (scan_en)
  );

  // Start from a core reset
  reg formal_started = 1'b0;

  always @(posedge clk)
    formal_started <= 1'b1;

  always @(posedge clk)
    if (!formal_started)
      assume (core_reset);

  // The proof assumes that the datapath returns every bin's result on result_valid exactly DELAY cycles after its
  // bin_first and drops it in a core reset, as the wrapper's delay line does.

  // Size the buffer entries and the output register
  localparam FORMAL_DEPTH = 8;
  localparam FORMAL_HELD = FORMAL_DEPTH + 1;

  // Count the bins in the delay line
  reg [5:0] formal_in_line;
  integer formal_index;

  always @(*) begin
    formal_in_line = 6'd0;
    for (formal_index = 0; formal_index < DELAY; formal_index = formal_index + 1)
      formal_in_line = formal_in_line + result_line[formal_index];
  end

  // Count the bins in flight after their bin_first, as outstanding holds them
  // outstanding takes each transfer one edge late, so a beat transferred at the last edge still counts.
  wire [3:0] formal_fill = u_output_buffer.count_now;
  wire [3:0] formal_outstanding = u_output_buffer.outstanding;
  wire [5:0] formal_bins = formal_in_line + {2'd0, formal_fill} + {5'd0, m_clean_tvalid}
                           + {5'd0, u_output_buffer.transfer};

  // Keep every bin within the buffer and the output register
  always @(posedge clk) begin
    if (formal_started) begin
      buffer_no_overflow: assert (!(result_valid && formal_fill == FORMAL_DEPTH && m_clean_tvalid && !m_clean_tready));
      buffer_fill: assert (formal_fill <= FORMAL_DEPTH);
      credit_outstanding: assert (formal_outstanding <= FORMAL_HELD);
      credit_bins: assert ({2'd0, formal_outstanding} == formal_bins);
      if (credit_one)
        credit_one_room: assert (formal_outstanding <= FORMAL_DEPTH);
      if (credit_two)
        credit_two_room: assert (formal_outstanding <= FORMAL_DEPTH - 1);
      if (s_prach_tready)
        credit_ready_room: assert (formal_outstanding <= FORMAL_DEPTH && !bin_first);
      if (bin_first)
        credit_first_room: assert (formal_outstanding <= FORMAL_DEPTH);
      credit_outstanding_reached: cover (formal_outstanding == FORMAL_HELD);
      buffer_full_reached: cover (formal_fill == FORMAL_DEPTH && m_clean_tvalid);
    end
  end
