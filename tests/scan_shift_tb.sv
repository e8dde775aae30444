// Scan shift test
`timescale 1ps/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime TESTER_HALF = 5000;
  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 64;

  // Both clocks come from one tester source in shift mode
  logic tester_clock = 0;
  wire  clk = tester_clock;
  wire  pclk = tester_clock;

  logic        rst_n = 1;
  logic        presetn = 1;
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
  logic        scan_en = 1;
  logic        test_mode = 1;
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

  always #(TESTER_HALF) tester_clock = ~tester_clock;

  int longest;
  int cycles;
  logic [15:0] pattern [];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;
  bit shifting = 0;
  int enable_edges = 0;
  int enable_faults = 0;
  int enable_flops = 0;
  bit enable_reported [SCAN_FLOPS];

  // Check scan enable at every flop's SE pin on every shift edge
  always @(posedge tester_clock) begin
    if (shifting) begin
      enable_edges++;
      if (scan_flop_enable !== '1) begin
        automatic int chain = 0;
        automatic int first = 0;
        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
          while (flop >= first + CHAIN_LENGTH[chain]) begin
            first += CHAIN_LENGTH[chain];
            chain++;
          end
          if (scan_flop_enable[flop] !== 1'b1) begin
            enable_faults++;
            if (!enable_reported[flop]) begin
              enable_reported[flop] = 1;
              enable_flops++;
              if (enable_flops <= 10)
                $display("scan shift: FAIL scan enable %b at %s/SE (chain %0d flop %0d), first on shift edge %0d",
                         scan_flop_enable[flop], SCAN_FLOP_NAME[flop], chain, flop - first, enable_edges);
            end
          end
        end
      end
    end
  end

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    cycles = 2 * longest + EXTRA_CYCLES;
    pattern = new[cycles];
    foreach (pattern[cycle])
      pattern[cycle] = 16'($urandom);
    $display("scan shift: %0d chains, longest %0d flops, shifting %0d cycles at 100 MHz", CHAINS, longest, cycles);

    // Drive each bit after a falling edge and compare what left the chains by then
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clock);
      shifting = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = cycle - CHAIN_LENGTH[chain];
        if (source >= 0) begin
          automatic logic expected = pattern[source][chain] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan shift: FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
          end
        end
      end
      scan_in = pattern[cycle];
      if (cycle % 256 == 0)
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
    end

    shifting = 0;

    // Report the scan enable checks, which must have seen every edge
    $display("scan shift: scan enable checked at %0d flops on %0d edges, off at %0d flops on %0d flop edges",
             SCAN_FLOPS, enable_edges, enable_flops, enable_faults);
    if (enable_edges != cycles - 1) begin
      $display("scan shift: FAIL scan enable checked on %0d edges, expected %0d", enable_edges, cycles - 1);
      failures++;
    end
    if (enable_faults != 0)
      failures++;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d length %0d inverts %0d: %0d bits checked, %0d mismatches", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] <= CHAIN_LENGTH[chain])
        failures++;
    end
    if (failures != 0)
      $fatal(1, "scan shift: FAIL on %0d checks (chains and scan enable)", failures);
    $display("scan shift: PASS");
    $finish;
  end

endmodule
