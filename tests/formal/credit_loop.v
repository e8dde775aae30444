// PRACH input and output buffer around the datapath delay

module credit_loop #(
  parameter LANES = 8,
  parameter DELAY = 13
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  input  wire         s_prach_tvalid,
  input  wire [31:0]  s_prach_tdata,
  input  wire [15:0]  s_prach_tuser,
  input  wire         s_prach_tlast,

  input  wire         cancel_enable,
  input  wire         kernel_command_valid,
  input  wire         read_valid,
  input  wire [127:0] read_base,

  input  wire [31:0]  result_data,
  input  wire [15:0]  result_user,
  input  wire         result_last,

  input  wire         m_clean_tready
);

  wire        s_prach_tready;
  wire        credit_one;
  wire        credit_two;
  wire        bin_first;
  wire        m_clean_tvalid;
  wire [31:0] m_clean_tdata;
  wire [15:0] m_clean_tuser;
  wire        m_clean_tlast;

  prach_input #(.LANES(LANES)) u_prach_input (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .s_prach_tvalid       (s_prach_tvalid),
    .s_prach_tready       (s_prach_tready),
    .s_prach_tdata        (s_prach_tdata),
    .s_prach_tuser        (s_prach_tuser),
    .s_prach_tlast        (s_prach_tlast),
    .cancel_enable        (cancel_enable),
    .kernel_command_valid (kernel_command_valid),
    .credit_one           (credit_one),
    .credit_two           (credit_two),
    .bin_range_error      (),
    .prach_start          (),
    .prach_start_tag      (),
    .read_valid           (read_valid),
    .read_base            (read_base),
    .kernel_read_enable   (),
    .kernel_read_address  (),
    .lane_load            (),
    .antenna_base         (),
    .bin_cancel_next      (),
    .group_valid          (),
    .group_entry          (),
    .bin_first            (bin_first),
    .bin_data             (),
    .bin_user             (),
    .bin_last             (),
    .bin_cancel           ()
  );

  // Raise result_valid DELAY cycles after each bin_first, and clear the line in a core reset like the valid chain
  reg [DELAY-1:0] result_line;

  always @(posedge clk) begin
    if (core_reset)
      result_line <= {DELAY{1'b0}};
    else
      result_line <= {result_line[DELAY-2:0], bin_first};
  end

  wire result_valid = result_line[DELAY-1];

  output_buffer u_output_buffer (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .bin_first      (bin_first),
    .credit_one     (credit_one),
    .credit_two     (credit_two),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_user    (result_user),
    .result_last    (result_last),
    .m_clean_tvalid (m_clean_tvalid),
    .m_clean_tready (m_clean_tready),
    .m_clean_tdata  (m_clean_tdata),
    .m_clean_tuser  (m_clean_tuser),
    .m_clean_tlast  (m_clean_tlast)
  );

endmodule
