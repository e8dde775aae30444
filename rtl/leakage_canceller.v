// Leakage canceller top

module leakage_canceller #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         s_prach_tvalid,
  output wire         s_prach_tready,
  input  wire [31:0]  s_prach_tdata,
  input  wire [15:0]  s_prach_tuser,
  input  wire         s_prach_tlast,

  input  wire         s_pusch_tvalid,
  output wire         s_pusch_tready,
  input  wire [63:0]  s_pusch_tdata,
  input  wire [12:0]  s_pusch_tuser,
  input  wire         s_pusch_tlast,

  output wire         m_clean_tvalid,
  input  wire         m_clean_tready,
  output wire [31:0]  m_clean_tdata,
  output wire [15:0]  m_clean_tuser,
  output wire         m_clean_tlast,

  input  wire         pclk,
  input  wire         presetn,
  input  wire [11:0]  paddr,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  localparam ENTRIES = 8 / LANES;

  // Scan chains are stitched in the layout
  assign scan_out = 16'b0;

  // APB reset
  wire apb_reset;

  reset_synchronizer u_apb_reset (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset_out  (apb_reset)
  );

  // Signals between the core units
  wire         core_reset;
  wire [15:0]  bank_write_enable;
  wire [127:0] bank_write_address;
  wire [511:0] bank_write_data;
  wire         kernel_command_valid;
  wire         kernel_command_read;
  wire [7:0]   kernel_command_word;
  wire [255:0] kernel_holding;
  wire         kernel_command_done;
  wire [255:0] kernel_read_word;
  wire         cancel_enable;
  wire [127:0] base;
  wire         bin_range_error;
  wire         prach_start;
  wire [1:0]   prach_start_tag;
  wire         read_set;
  wire         read_valid;
  wire [127:0] read_base;
  wire         occasion_bypassed;
  wire         occasion_cancelled;
  wire [5:0]   status;

  // PUSCH re-modulator
  wire        pusch_request;
  wire [1:0]  pusch_request_tag;
  wire        pusch_claim;
  wire        pusch_drop;
  wire        re_valid;
  wire        re_last;
  wire [3:0]  re_antenna;
  wire [6:0]  re_index;
  wire [31:0] re_data;

  pusch_remodulator u_pusch_remodulator (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .s_pusch_tvalid    (s_pusch_tvalid),
    .s_pusch_tready    (s_pusch_tready),
    .s_pusch_tdata     (s_pusch_tdata),
    .s_pusch_tuser     (s_pusch_tuser),
    .s_pusch_tlast     (s_pusch_tlast),
    .pusch_request     (pusch_request),
    .pusch_request_tag (pusch_request_tag),
    .pusch_claim       (pusch_claim),
    .pusch_drop        (pusch_drop),
    .re_valid          (re_valid),
    .re_last           (re_last),
    .re_antenna        (re_antenna),
    .re_index          (re_index),
    .re_data           (re_data)
  );

  // Occasion control
  wire         write_set;
  wire [127:0] write_base;
  wire         write_done;
  wire [1:0]   clear_start;
  wire [1:0]   clear_done;
  wire         set_unread;

  occasion_control u_occasion_control (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .prach_start        (prach_start),
    .prach_start_tag    (prach_start_tag),
    .base               (base),
    .pusch_request      (pusch_request),
    .pusch_request_tag  (pusch_request_tag),
    .pusch_claim        (pusch_claim),
    .pusch_drop         (pusch_drop),
    .write_set          (write_set),
    .write_base         (write_base),
    .write_done         (write_done),
    .clear_done         (clear_done),
    .clear_start        (clear_start),
    .read_set           (read_set),
    .read_valid         (read_valid),
    .read_base          (read_base),
    .occasion_bypassed  (occasion_bypassed),
    .occasion_cancelled (occasion_cancelled),
    .set_unread         (set_unread),
    .status             (status)
  );

  // Buffer writer
  buffer_writer u_buffer_writer (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .re_valid           (re_valid),
    .re_last            (re_last),
    .re_antenna         (re_antenna),
    .re_index           (re_index),
    .re_data            (re_data),
    .write_set          (write_set),
    .write_base         (write_base),
    .clear_start        (clear_start),
    .write_done         (write_done),
    .clear_done         (clear_done),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // APB bridge
  wire        request_toggle;
  wire [9:0]  request_address;
  wire        request_write;
  wire [31:0] request_data;
  wire        acknowledge_toggle;
  wire [31:0] response_data;
  wire        response_error;

  apb_bridge u_apb_bridge (
    .pclk               (pclk),
    .apb_reset          (apb_reset),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  // Register file
  control_registers u_control_registers (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .apb_reset            (apb_reset),
    .request_toggle       (request_toggle),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_data         (request_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_data        (response_data),
    .response_error       (response_error),
    .kernel_command_valid (kernel_command_valid),
    .kernel_command_read  (kernel_command_read),
    .kernel_command_word  (kernel_command_word),
    .kernel_holding       (kernel_holding),
    .kernel_command_done  (kernel_command_done),
    .kernel_read_word     (kernel_read_word),
    .cancel_enable        (cancel_enable),
    .base                 (base),
    .bin_range_error      (bin_range_error),
    .occasion_bypassed    (occasion_bypassed),
    .occasion_cancelled   (occasion_cancelled),
    .pusch_late           (pusch_drop),
    .set_unread           (set_unread),
    .status               (status)
  );

  // Core reset
  reset_synchronizer u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset)
  );

  // PRACH input
  wire        credit_one;
  wire        credit_two;
  wire        kernel_read_enable;
  wire [7:0]  kernel_read_address;
  wire        lane_load;
  wire [7:0]  antenna_base;
  wire        bin_cancel_next;
  wire        group_valid;
  wire        group_entry;
  wire        bin_first;
  wire [31:0] bin_data;
  wire [15:0] bin_user;
  wire        bin_last;
  wire        bin_cancel;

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
    .bin_range_error      (bin_range_error),
    .prach_start          (prach_start),
    .prach_start_tag      (prach_start_tag),
    .read_valid           (read_valid),
    .read_base            (read_base),
    .kernel_read_enable   (kernel_read_enable),
    .kernel_read_address  (kernel_read_address),
    .lane_load            (lane_load),
    .antenna_base         (antenna_base),
    .bin_cancel_next      (bin_cancel_next),
    .group_valid          (group_valid),
    .group_entry          (group_entry),
    .bin_first            (bin_first),
    .bin_data             (bin_data),
    .bin_user             (bin_user),
    .bin_last             (bin_last),
    .bin_cancel           (bin_cancel)
  );

  // Kernel table, with the word registered in the lanes
  wire         kernel_load;
  wire [255:0] kernel_data;

  kernel_table u_kernel_table (
    .clk                  (clk),
    .core_reset           (core_reset),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .kernel_read_enable   (kernel_read_enable),
    .kernel_read_address  (kernel_read_address),
    .kernel_command_valid (kernel_command_valid),
    .kernel_command_read  (kernel_command_read),
    .kernel_command_word  (kernel_command_word),
    .kernel_holding       (kernel_holding),
    .kernel_command_done  (kernel_command_done),
    .kernel_load          (kernel_load),
    .kernel_data          (kernel_data)
  );

  // Bank macros, index 8s + b
  wire [15:0]  bank_read_enable;
  wire [127:0] bank_read_address;
  wire [511:0] bank_read_data;

  sram_256x32 u_buffer_0_0 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[7:0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[7:0]),
    .write_data    (bank_write_data[31:0]),
    .read_data     (bank_read_data[31:0])
  );

  sram_256x32 u_buffer_0_1 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[15:8]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[15:8]),
    .write_data    (bank_write_data[63:32]),
    .read_data     (bank_read_data[63:32])
  );

  sram_256x32 u_buffer_0_2 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[23:16]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[23:16]),
    .write_data    (bank_write_data[95:64]),
    .read_data     (bank_read_data[95:64])
  );

  sram_256x32 u_buffer_0_3 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[31:24]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[31:24]),
    .write_data    (bank_write_data[127:96]),
    .read_data     (bank_read_data[127:96])
  );

  sram_256x32 u_buffer_0_4 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[4]),
    .read_address  (bank_read_address[39:32]),
    .write_enable  (bank_write_enable[4]),
    .write_address (bank_write_address[39:32]),
    .write_data    (bank_write_data[159:128]),
    .read_data     (bank_read_data[159:128])
  );

  sram_256x32 u_buffer_0_5 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[5]),
    .read_address  (bank_read_address[47:40]),
    .write_enable  (bank_write_enable[5]),
    .write_address (bank_write_address[47:40]),
    .write_data    (bank_write_data[191:160]),
    .read_data     (bank_read_data[191:160])
  );

  sram_256x32 u_buffer_0_6 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[6]),
    .read_address  (bank_read_address[55:48]),
    .write_enable  (bank_write_enable[6]),
    .write_address (bank_write_address[55:48]),
    .write_data    (bank_write_data[223:192]),
    .read_data     (bank_read_data[223:192])
  );

  sram_256x32 u_buffer_0_7 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[7]),
    .read_address  (bank_read_address[63:56]),
    .write_enable  (bank_write_enable[7]),
    .write_address (bank_write_address[63:56]),
    .write_data    (bank_write_data[255:224]),
    .read_data     (bank_read_data[255:224])
  );

  sram_256x32 u_buffer_1_0 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[8]),
    .read_address  (bank_read_address[71:64]),
    .write_enable  (bank_write_enable[8]),
    .write_address (bank_write_address[71:64]),
    .write_data    (bank_write_data[287:256]),
    .read_data     (bank_read_data[287:256])
  );

  sram_256x32 u_buffer_1_1 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[9]),
    .read_address  (bank_read_address[79:72]),
    .write_enable  (bank_write_enable[9]),
    .write_address (bank_write_address[79:72]),
    .write_data    (bank_write_data[319:288]),
    .read_data     (bank_read_data[319:288])
  );

  sram_256x32 u_buffer_1_2 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[10]),
    .read_address  (bank_read_address[87:80]),
    .write_enable  (bank_write_enable[10]),
    .write_address (bank_write_address[87:80]),
    .write_data    (bank_write_data[351:320]),
    .read_data     (bank_read_data[351:320])
  );

  sram_256x32 u_buffer_1_3 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[11]),
    .read_address  (bank_read_address[95:88]),
    .write_enable  (bank_write_enable[11]),
    .write_address (bank_write_address[95:88]),
    .write_data    (bank_write_data[383:352]),
    .read_data     (bank_read_data[383:352])
  );

  sram_256x32 u_buffer_1_4 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[12]),
    .read_address  (bank_read_address[103:96]),
    .write_enable  (bank_write_enable[12]),
    .write_address (bank_write_address[103:96]),
    .write_data    (bank_write_data[415:384]),
    .read_data     (bank_read_data[415:384])
  );

  sram_256x32 u_buffer_1_5 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[13]),
    .read_address  (bank_read_address[111:104]),
    .write_enable  (bank_write_enable[13]),
    .write_address (bank_write_address[111:104]),
    .write_data    (bank_write_data[447:416]),
    .read_data     (bank_read_data[447:416])
  );

  sram_256x32 u_buffer_1_6 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[14]),
    .read_address  (bank_read_address[119:112]),
    .write_enable  (bank_write_enable[14]),
    .write_address (bank_write_address[119:112]),
    .write_data    (bank_write_data[479:448]),
    .read_data     (bank_read_data[479:448])
  );

  sram_256x32 u_buffer_1_7 (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[15]),
    .read_address  (bank_read_address[127:120]),
    .write_enable  (bank_write_enable[15]),
    .write_address (bank_write_address[127:120]),
    .write_data    (bank_write_data[511:480]),
    .read_data     (bank_read_data[511:480])
  );

  // Projection lanes, lane l on banks ENTRIES l to ENTRIES l + ENTRIES - 1
  wire [LANES-1:0]    product_valid;
  wire [29*LANES-1:0] product_i;
  wire [29*LANES-1:0] product_q;

  genvar lane;
  genvar set;
  genvar entry;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [2*ENTRIES-1:0]  lane_read_enable;
      wire [16*ENTRIES-1:0] lane_read_address;
      wire [64*ENTRIES-1:0] lane_read_data;

      for (set = 0; set < 2; set = set + 1) begin : g_set
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
          assign bank_read_enable[8 * set + ENTRIES * lane + entry] = lane_read_enable[ENTRIES * set + entry];
          assign bank_read_address[8 * (8 * set + ENTRIES * lane + entry) +: 8] = lane_read_address[8 * (ENTRIES * set + entry) +: 8];
          assign lane_read_data[32 * (ENTRIES * set + entry) +: 32] = bank_read_data[32 * (8 * set + ENTRIES * lane + entry) +: 32];
        end
      end

      projection_lane #(.LANES(LANES)) u_lane (
        .clk               (clk),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .lane_load         (lane_load),
        .antenna_base      (antenna_base),
        .read_set          (read_set),
        .bin_cancel_next   (bin_cancel_next),
        .group_valid       (group_valid),
        .group_entry       (group_entry),
        .kernel_load       (kernel_load),
        .kernel_data       (kernel_data[32 * ENTRIES * lane +: 32 * ENTRIES]),
        .kernel_entries    (kernel_read_word[32 * ENTRIES * lane +: 32 * ENTRIES]),
        .bank_read_enable  (lane_read_enable),
        .bank_read_address (lane_read_address),
        .bank_read_data    (lane_read_data),
        .product_valid     (product_valid[lane]),
        .product_i         (product_i[29 * lane +: 29]),
        .product_q         (product_q[29 * lane +: 29])
      );
    end
  endgenerate

  // Adder tree
  wire        sum_valid;
  wire [31:0] sum_i;
  wire [31:0] sum_q;

  adder_tree #(.LANES(LANES)) u_adder_tree (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .product_valid (product_valid),
    .product_i     (product_i),
    .product_q     (product_q),
    .sum_valid     (sum_valid),
    .sum_i         (sum_i),
    .sum_q         (sum_q)
  );

  // Align and subtract
  wire        result_valid;
  wire [31:0] result_data;
  wire [15:0] result_user;
  wire        result_last;

  align_subtract #(.LANES(LANES)) u_align_subtract (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .bin_first    (bin_first),
    .bin_data     (bin_data),
    .bin_user     (bin_user),
    .bin_last     (bin_last),
    .bin_cancel   (bin_cancel),
    .sum_valid    (sum_valid),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_user  (result_user),
    .result_last  (result_last)
  );

  // Output buffer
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
