// Output buffer

module output_buffer (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  input  wire        bin_first,
  output reg         credit_one,
  output reg         credit_two,

  input  wire        result_valid,
  input  wire [31:0] result_data,
  input  wire [15:0] result_user,
  input  wire        result_last,

  output reg         m_clean_tvalid,
  input  wire        m_clean_tready,
  output reg  [31:0] m_clean_tdata,
  output reg  [15:0] m_clean_tuser,
  output reg         m_clean_tlast
);

  // The buffer and the output register hold every bin that the credit lets in
  localparam DEPTH = 8;
  localparam [3:0] CREDIT_ONE = DEPTH;
  localparam [3:0] CREDIT_TWO = DEPTH - 1;

  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] count;
  reg [3:0] outstanding;

  // What the last edge did, from the registered ready
  reg ready_seen;
  reg shown;
  reg offered_entry;
  reg offered_result;
  reg result_seen;

  wire taken = ready_seen | ~shown;
  wire popped = offered_entry & taken;
  wire pushed = result_seen & ~(offered_result & taken);
  wire transfer = shown & ready_seen;

  // Bring the pointers and the count up to the last edge
  wire [2:0] read_now = read_pointer + {2'd0, popped};
  wire [2:0] write_now = write_pointer + {2'd0, pushed};
  wire [3:0] count_now = count + {3'd0, pushed} - {3'd0, popped};
  wire       empty = count_now == 4'd0;

  // Write every result at the write pointer, and keep it only when it does not pass straight through
  wire [49*DEPTH-1:0] entries;

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      wire entry_clock;
      reg [48:0] entry;

      clock_gate u_gate (
        .clk       (clk),
        .enable    ((result_valid & (write_now == index)) | core_reset),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry <= {result_last, result_user, result_data};
      end

      assign entries[49 * index +: 49] = entry;
    end
  endgenerate

  wire [48:0] head = entries[49 * read_now +: 49];

  // Offer the head of the buffer, or the new result while the buffer is empty
  wire        offer_entry = ~empty;
  wire        offer_result = empty & result_valid;
  wire        offer_valid = offer_entry | offer_result;
  wire [48:0] offer = offer_entry ? head : {result_last, result_user, result_data};

  always @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      ready_seen <= 1'b0;
      shown <= 1'b0;
      offered_entry <= 1'b0;
      offered_result <= 1'b0;
      result_seen <= 1'b0;
    end else begin
      write_pointer <= write_now;
      read_pointer <= read_now;
      count <= count_now;
      ready_seen <= m_clean_tready;
      shown <= m_clean_tvalid;
      offered_entry <= offer_entry;
      offered_result <= offer_result;
      result_seen <= result_valid;
    end
  end

  // Output register
  // The reset is folded into both inputs of the select, and both are kept as nets, so that m_clean_tready passes
  // one multiplexer to each D pin. Synthesis otherwise merges the select into the offer logic.
  wire [48:0] held = {m_clean_tlast, m_clean_tuser, m_clean_tdata};

  (* keep *) wire [48:0] ready_beat = core_reset ? 49'd0 : offer;
  (* keep *) wire [48:0] stall_beat = core_reset ? 49'd0 : (m_clean_tvalid ? held : offer);
  (* keep *) wire        ready_valid = ~core_reset & offer_valid;
  (* keep *) wire        stall_valid = ~core_reset & (m_clean_tvalid | offer_valid);

  always @(posedge clk) begin
    m_clean_tvalid <= m_clean_tready ? ready_valid : stall_valid;
  end

  // Open the beat gate whenever a beat is offered
  wire beat_clock;

  clock_gate u_gate_beat (
    .clk       (clk),
    .enable    (offer_valid | core_reset),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always @(posedge beat_clock) begin
    {m_clean_tlast, m_clean_tuser, m_clean_tdata} <= m_clean_tready ? ready_beat : stall_beat;
  end

  // Count the bins accepted and not yet transferred, and give credit while one or two more fit
  // The count takes each acceptance and each transfer one edge late, from bin_first and the registered ready. The
  // credits compare the count after that update, so they are registered at edge X-2 from the bins in flight after
  // X-3, and the input port registers its ready from them at X-1 for an acceptance at X. credit_two (count at most
  // 7) leaves room for bins at X-2 and X, and serves when a bin was accepted at X-2; credit_one (count at most 8)
  // leaves room for the bin at X alone, and serves when none was. No bin can be accepted at X-1 beside one at X.
  // Either way at most 9 bins are in flight, which the buffer and the output register hold.
  wire [3:0] outstanding_now = outstanding + {3'd0, bin_first} - {3'd0, transfer};

  always @(posedge clk) begin
    if (core_reset) begin
      outstanding <= 4'd0;
      credit_one <= 1'b0;
      credit_two <= 1'b0;
    end else begin
      outstanding <= outstanding_now;
      credit_one <= outstanding_now <= CREDIT_ONE;
      credit_two <= outstanding_now <= CREDIT_TWO;
    end
  end

endmodule
