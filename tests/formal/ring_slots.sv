// Raw-bin ring of the align and subtract unit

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

  // Take bins at least GROUPS cycles apart, as the PRACH input passes them on
  always @(posedge clk)
    if (formal_started && !core_reset && bin_first)
      assume (formal_since >= GROUPS);

  // Open slot gates
  wire [SLOTS-1:0] formal_slot_open;

  genvar formal_gate;
  generate
    for (formal_gate = 0; formal_gate < SLOTS; formal_gate = formal_gate + 1) begin : g_formal_gate
      assign formal_slot_open[formal_gate] = g_slot[formal_gate].u_gate.enable;
    end
  endgenerate

  // Age each slot's bin in cycles since its write, and free every slot in a core reset
  // A slot holds an unread bin while its age is below DEPTH, and at age DEPTH - 1 the bin is read at the edge.
  localparam FORMAL_AGE_BITS = $clog2(DEPTH + 1);
  reg [FORMAL_AGE_BITS-1:0] formal_age [0:SLOTS-1];
  integer formal_index;

  always @(posedge clk)
    for (formal_index = 0; formal_index < SLOTS; formal_index = formal_index + 1)
      if (core_reset)
        formal_age[formal_index] <= DEPTH;
      else if (formal_slot_open[formal_index])
        formal_age[formal_index] <= 1;
      else if (formal_age[formal_index] < DEPTH)
        formal_age[formal_index] <= formal_age[formal_index] + 1'b1;

  // Count the unread bins, find a bin that is due, and mark writes over a bin that is not read at the edge
  reg [4:0]       formal_occupancy;
  reg             formal_due;
  reg [SLOTS-1:0] formal_overwrite;

  always @(*) begin
    formal_occupancy = 5'd0;
    formal_due = 1'b0;
    for (formal_index = 0; formal_index < SLOTS; formal_index = formal_index + 1) begin
      if (formal_age[formal_index] < DEPTH)
        formal_occupancy = formal_occupancy + 5'd1;
      if (formal_age[formal_index] == DEPTH - 1)
        formal_due = 1'b1;
      formal_overwrite[formal_index] = formal_slot_open[formal_index] && formal_age[formal_index] < DEPTH - 1;
    end
  end

  // Count the bins in the chain after their write, as the pointers see them
  reg [4:0] formal_chain_bins;

  always @(*) begin
    formal_chain_bins = 5'd0;
    for (formal_index = 1; formal_index < DEPTH; formal_index = formal_index + 1)
      formal_chain_bins = formal_chain_bins + valid_chain[formal_index];
  end

  // Write each bin into one slot that holds no unread bin, and read it back from there
  always @(posedge clk) begin
    if (formal_started && !core_reset) begin
      ring_pointers: assert ((write_slot + (DEPTH + 1) * SLOTS - read_slot - formal_chain_bins) % SLOTS == 0);
      ring_write: assert ($countones(formal_slot_open) == {31'd0, bin_first});
      ring_no_overwrite: assert (formal_overwrite == {SLOTS{1'b0}});
      if (formal_due)
        ring_read: assert (u_gate_raw.enable && formal_age[read_slot] == DEPTH - 1);
      ring_occupancy: assert (formal_occupancy <= `RING_MOST);
      ring_occupancy_reached: cover (formal_occupancy == `RING_MOST);
    end
  end
