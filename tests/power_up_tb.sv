// Power-up unknown-state test
`timescale 1ps/1ps

module power_up_tb;

  localparam realtime CLK_HALF = 339;
  localparam realtime PCLK_HALF = 5000;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int BRIDGE_RESET_CYCLES = 4;
  localparam int RESET_ACTS = 3;
  localparam int ACCESS_LIMIT = 200;

  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 0;
  logic        presetn = 0;

  logic        s_prach_tvalid = 0;
  logic [31:0] s_prach_tdata = 0;
  logic [15:0] s_prach_tuser = 0;
  logic        s_prach_tlast = 0;
  logic        s_pusch_tvalid = 0;
  logic [63:0] s_pusch_tdata = 0;
  logic [12:0] s_pusch_tuser = 0;
  logic        s_pusch_tlast = 0;
  logic        m_clean_tready = 1;
  logic [11:0] paddr = 0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [31:0] pwdata = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in = 0;

  wire         s_prach_tready;
  wire         s_pusch_tready;
  wire         m_clean_tvalid;
  wire  [31:0] m_clean_tdata;
  wire  [15:0] m_clean_tuser;
  wire         m_clean_tlast;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [15:0] scan_out;

  leakage_canceller dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  int clk_edges = 0;
  int pclk_edges = 0;
  int failures = 0;
  int checked_edges = 0;

  always @(posedge pclk) pclk_edges++;

  // Check the control outputs at every clk edge once each reset has acted
  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges > RESET_ACTS) begin
      checked_edges++;
      if ($isunknown({s_prach_tready, s_pusch_tready, m_clean_tvalid}))
        report_failure($sformatf("stream control unknown: s_prach_tready %b s_pusch_tready %b m_clean_tvalid %b",
                                 s_prach_tready, s_pusch_tready, m_clean_tvalid));
      else if (m_clean_tvalid === 1'b1 && $isunknown({m_clean_tdata, m_clean_tuser, m_clean_tlast}))
        report_failure($sformatf("m_clean beat unknown: tdata %h tuser %h tlast %b",
                                 m_clean_tdata, m_clean_tuser, m_clean_tlast));
      if (!rst_n && {s_prach_tready, s_pusch_tready, m_clean_tvalid} !== 3'b000)
        report_failure("a stream port is open while the core is in reset");
    end
    if (pclk_edges > RESET_ACTS && $isunknown({pready, pslverr}))
      report_failure($sformatf("APB control unknown: pready %b pslverr %b", pready, pslverr));
  end

  function automatic void report_failure(string text);
    failures++;
    if (failures <= 20)
      $display("power-up: FAIL at %0t ps, clk edge %0d: %s", $realtime, clk_edges, text);
  endfunction

  // Read one register and compare it
  task automatic read_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    int waited;
    logic [31:0] value;
    logic error;

    @(negedge pclk);
    paddr = address;
    pwrite = 0;
    psel = 1;
    @(negedge pclk);
    penable = 1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      value = prdata;
      error = pslverr;
    end while (pready !== 1'b1 && waited < ACCESS_LIMIT);
    @(negedge pclk);
    psel = 0;
    penable = 0;

    if (waited >= ACCESS_LIMIT)
      report_failure($sformatf("%s read got no pready in %0d pclk cycles", name, ACCESS_LIMIT));
    else if ($isunknown({value, error}))
      report_failure($sformatf("%s read %h with pslverr %b", name, value, error));
    else if (error !== 1'b0 || value !== expected)
      report_failure($sformatf("%s read %h with pslverr %b, expected %h", name, value, error, expected));
    else
      $display("power-up: %s at 0x%03h reads %h after %0d pclk cycles", name, address, value, waited);
  endtask

  initial begin
    $display("power-up: both resets asserted from time 0");

    // Release each reset after its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        $display("power-up: rst_n released after %0d clk cycles at %0t ps", CORE_RESET_CYCLES, $realtime);
      end
      begin
        repeat (BRIDGE_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1;
        $display("power-up: presetn released after %0d pclk cycles at %0t ps", BRIDGE_RESET_CYCLES, $realtime);
      end
    join

    // Give the bridge time to see the core leave its reset
    repeat (BRIDGE_RESET_CYCLES + 2) @(posedge pclk);

    for (int antenna = 0; antenna < 16; antenna++)
      read_register($sformatf("BASE[%0d]", antenna), 12'h040 + 12'(4 * antenna), 32'(16 * antenna));
    read_register("STATUS", 12'h004, 0);
    read_register("ERROR", 12'h008, 0);
    read_register("CONTROL", 12'h000, 0);

    repeat (20) @(posedge clk);
    $display("power-up: %0d clk edges checked, %0d failures", checked_edges, failures);
    if (failures != 0 || checked_edges < 1000)
      $fatal(1, "power-up: FAIL");
    $display("power-up: PASS");
    $finish;
  end

endmodule
