// Bin cadence of the PRACH input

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

  // Count the cycles since the last bin, up to GROUPS
  reg [4:0] formal_since;

  always @(posedge clk) begin
    if (core_reset)
      formal_since <= GROUPS;
    else if (bin_first)
      formal_since <= 5'd1;
    else if (formal_since < GROUPS)
      formal_since <= formal_since + 5'd1;
  end

  // Pass bins on at least GROUPS cycles apart, whatever the stream, the credit and the kernel commands do
  always @(posedge clk)
    if (formal_started && !core_reset && bin_first)
      bin_cadence: assert (formal_since >= GROUPS);
