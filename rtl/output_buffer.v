// Output buffer

module output_buffer (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  input  wire        bin_first,
  output reg         credit,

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
  localparam [3:0] CREDIT_LIMIT = DEPTH - 1;

  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] count;
  reg [3:0] outstanding;

  wire take = ~m_clean_tvalid | m_clean_tready;
  wire empty = count == 4'd0;
  wire from_buffer = take & ~empty;
  wire from_result = take & empty & result_valid;
  wire push = result_valid & ~from_result;
  wire transfer = m_clean_tvalid & m_clean_tready;

  // Write every result at the write pointer, and keep it only when it does not pass straight through
  wire [49*DEPTH-1:0] entries;

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      wire entry_clock;
      reg [48:0] entry;

      clock_gate u_gate (
        .clk       (clk),
        .enable    ((result_valid & (write_pointer == index)) | core_reset),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry <= {result_last, result_user, result_data};
      end

      assign entries[49 * index +: 49] = entry;
    end
  endgenerate

  wire [48:0] head = entries[49 * read_pointer +: 49];

  always @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, from_buffer};
      count <= count + {3'd0, push} - {3'd0, from_buffer};
    end
  end

  // Output register
  always @(posedge clk) begin
    if (core_reset)
      m_clean_tvalid <= 1'b0;
    else if (take)
      m_clean_tvalid <= ~empty | result_valid;
  end

  // Load the output beat only when a new one is taken
  wire beat_clock;

  clock_gate u_gate_beat (
    .clk       (clk),
    .enable    (from_buffer | from_result | core_reset),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always @(posedge beat_clock) begin
    if (core_reset) begin
      m_clean_tdata <= 32'd0;
      m_clean_tuser <= 16'd0;
      m_clean_tlast <= 1'b0;
    end else if (from_buffer) begin
      m_clean_tdata <= head[31:0];
      m_clean_tuser <= head[47:32];
      m_clean_tlast <= head[48];
    end else begin
      m_clean_tdata <= result_data;
      m_clean_tuser <= result_user;
      m_clean_tlast <= result_last;
    end
  end

  // Count the bins accepted and not yet transferred, and give credit while two more fit
  always @(posedge clk) begin
    if (core_reset) begin
      outstanding <= 4'd0;
      credit <= 1'b0;
    end else begin
      outstanding <= outstanding + {3'd0, bin_first} - {3'd0, transfer};
      credit <= outstanding + {3'd0, bin_first} <= CREDIT_LIMIT;
    end
  end

endmodule
