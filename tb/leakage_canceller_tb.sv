// Leakage canceller testbench
`timescale 1ns/1ps

module leakage_canceller_tb;
  import leakage_canceller_model::*;

  localparam int MAX_FAILURES = 20;
  localparam int RACE_FIRST = 10;
  localparam int RACE_LAST = 150;
  localparam int THROTTLE_DRAIN = 32;

  typedef struct {
    bit [31:0] data;
    bit [15:0] user;
    bit last;
    bit first;
  } prach_item_t;

  typedef struct {
    bit [63:0] data;
    bit [12:0] user;
    bit last;
    bit first;
    int wait_start;
    int wait_cycles;
  } pusch_item_t;

  // Ports
  logic clk = 0;
  logic rst_n = 0;
  logic s_prach_tvalid = 0;
  wire s_prach_tready;
  logic [31:0] s_prach_tdata = 0;
  logic [15:0] s_prach_tuser = 0;
  logic s_prach_tlast = 0;
  logic s_pusch_tvalid = 0;
  wire s_pusch_tready;
  logic [63:0] s_pusch_tdata = 0;
  logic [12:0] s_pusch_tuser = 0;
  logic s_pusch_tlast = 0;
  wire m_clean_tvalid;
  logic m_clean_tready = 0;
  wire [31:0] m_clean_tdata;
  wire [15:0] m_clean_tuser;
  wire m_clean_tlast;
  logic pclk = 0;
  logic presetn = 0;
  logic [11:0] paddr = 0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = 0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  leakage_canceller dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_prach_tvalid (s_prach_tvalid),
    .s_prach_tready (s_prach_tready),
    .s_prach_tdata  (s_prach_tdata),
    .s_prach_tuser  (s_prach_tuser),
    .s_prach_tlast  (s_prach_tlast),
    .s_pusch_tvalid (s_pusch_tvalid),
    .s_pusch_tready (s_pusch_tready),
    .s_pusch_tdata  (s_pusch_tdata),
    .s_pusch_tuser  (s_pusch_tuser),
    .s_pusch_tlast  (s_pusch_tlast),
    .m_clean_tvalid (m_clean_tvalid),
    .m_clean_tready (m_clean_tready),
    .m_clean_tdata  (m_clean_tdata),
    .m_clean_tuser  (m_clean_tuser),
    .m_clean_tlast  (m_clean_tlast),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  canceller_model model = new();

  // Stimulus queues and generators
  class stimulus;
    prach_item_t prach_queue [$];
    pusch_item_t pusch_queue [$];
    int edge_list [$];
    int planned_starts;

    function new();
      planned_starts = 0;
    endfunction

    function int pick_edge_bin();
      int e = edge_list[$urandom_range(edge_list.size() - 1)];
      return e < 64 ? e : e + 711;
    endfunction

    function bit [31:0] raw_bin(int scale);
      int i = $signed($urandom_range(2 * scale, 0)) - scale;
      int q = $signed($urandom_range(2 * scale, 0)) - scale;
      return {q[15:0], i[15:0]};
    endfunction

    function void push_prach(bit [31:0] data, int tag, int antenna, int bin, bit last, bit first);
      prach_item_t item;
      item.data = data;
      item.user = {tag[1:0], antenna[3:0], bin[9:0]};
      item.last = last;
      item.first = first;
      prach_queue.push_back(item);
    endfunction

    // Queue one PRACH occasion and return the start count at which it begins
    function int queue_prach(int tag, int bin_count, int edge_percent, int antennas);
      for (int i = 0; i < bin_count; i++) begin
        int bin = ($urandom_range(99) < edge_percent) ? pick_edge_bin() : $urandom_range(774, 64);
        int scale = ($urandom_range(3) == 0) ? 32767 : 12000;
        push_prach(raw_bin(scale), tag, $urandom_range(antennas - 1), bin, i == bin_count - 1, i == 0);
      end
      planned_starts++;
      return planned_starts;
    endfunction

    function bit [63:0] pusch_data(int modulation, bit [7:0] bits, int h_i, int h_q);
      bit [21:0] reserved = 22'($urandom);
      return {reserved, modulation[1:0], bits, h_q[15:0], h_i[15:0]};
    endfunction

    function int random_h();
      case ($urandom_range(3))
        0: return $signed($urandom_range(65535, 0)) - 32768;
        1: return $urandom_range(1) ? 32767 : -32768;
        default: return $signed($urandom_range(32768, 0)) - 16384;
      endcase
    endfunction

    // Queue one PUSCH occasion over the first antennas, with the given REs per antenna
    function void queue_pusch(int tag, int antennas, int res_per_antenna, int modulation,
                                        int wait_start, int wait_cycles, int hold_last_start, int hold_last_cycles);
      pusch_item_t beats [$];
      for (int a = 0; a < antennas; a++) begin
        int order [128];
        foreach (order[r])
          order[r] = r;
        order.shuffle();
        for (int n = 0; n < res_per_antenna; n++) begin
          pusch_item_t item;
          int m = modulation >= 0 ? modulation : $urandom_range(3);
          item.data = pusch_data(m, 8'($urandom), random_h(), random_h());
          item.user = {tag[1:0], a[3:0], order[n][6:0]};
          item.wait_start = -1;
          item.wait_cycles = 0;
          item.first = 0;
          item.last = 0;
          beats.push_back(item);
        end
      end
      beats.shuffle();

      // Repeat a few REs, the later copy being kept
      for (int n = 0; n < 3 && beats.size() > 8; n++) begin
        pusch_item_t copy = beats[$urandom_range(beats.size() / 2)];
        copy.data = pusch_data($urandom_range(3), 8'($urandom), random_h(), random_h());
        beats.insert($urandom_range(beats.size() - 1, beats.size() / 2 + 1), copy);
      end
      beats[0].first = 1;
      beats[0].wait_start = wait_start;
      beats[0].wait_cycles = wait_cycles;
      beats[beats.size() - 1].last = 1;
      if (hold_last_start >= 0) begin
        beats[beats.size() - 1].wait_start = hold_last_start;
        beats[beats.size() - 1].wait_cycles = hold_last_cycles;
      end
      foreach (beats[i])
        pusch_queue.push_back(beats[i]);
    endfunction

    // Kernel table
    function bit [31:0] random_entry();
      int offset = ($urandom_range(3) != 0) ? $urandom_range(15) : $urandom_range(255);
      int range;
      int coef_i;
      int coef_q;
      case ($urandom_range(9))
        0, 1: range = 2047;
        2, 3, 4: range = 1023;
        default: range = 255;
      endcase
      coef_i = $signed($urandom_range(2 * range + 1, 0)) - range - 1;
      coef_q = $signed($urandom_range(2 * range + 1, 0)) - range - 1;
      return {offset[7:0], coef_q[11:0], coef_i[11:0]};
    endfunction

  endclass

  stimulus stim = new();

  // Run state
  string test_name = "workload";
  int seed = 1;
  int lanes = 8;
  int bin_cycles = 2;
  int latency_expected = 15;
  real period_ns = 0.678;
  longint cycle = 0;
  bit checking = 0;
  int failures = 0;
  longint progress_cycle = 0;

  // Core reset tracking
  int reset_low_edges = 0;
  longint reset_fall_cycle = 0;
  bit model_in_reset = 1;
  int bridge_low_edges = 0;

  // Stream drivers
  bit prach_accepted = 0;
  bit pusch_accepted = 0;
  bit prach_presenting = 0;
  bit pusch_presenting = 0;
  bit pusch_presenting_first = 0;
  bit pusch_presenting_last = 0;
  longint pusch_present_cycle = 0;
  bit pusch_overdue_reported = 0;
  bit prach_start_pending = 0;
  int prach_gap_percent = 0;
  int pusch_gap_percent = 0;
  longint last_start_cycle = -1000;
  int seen_start_count = 0;
  longint last_pusch_last_cycle = -1000;
  longint last_pusch_first_cycle = -1000;
  int pusch_occasion_beats = 0;
  int pusch_beats_total = 0;
  int prach_bins_total = 0;

  // Correlator sink
  int sink_stall_percent = 0;
  int sink_long_stall_percent = 0;
  int sink_hold = 0;
  longint last_stall_cycle = -100000;

  // Output checking
  expected_bin expected [$];
  int clean_beats = 0;
  int cancelled_beats = 0;
  bit [31:0] clean_digest = 32'h811C9DC5;
  bit clean_waiting = 0;
  bit [31:0] held_data = 0;
  bit [15:0] held_user = 0;
  bit held_last = 0;

  // Workload figures
  bit measuring = 0;
  longint valid_cycles = 0;
  longint accepted_bins = 0;
  longint last_accept_cycle = 0;
  bit valid_held = 0;
  int latency_min = 1000000;
  int latency_max = 0;

  // APB master
  longint apb_setup_cycle = 0;
  longint apb_end_cycle = 0;
  realtime apb_setup_time = 0;
  int apb_accesses = 0;

  // Test state
  int next_tag = 0;

  // Input throttle check
  bit throttle_checking = 0;
  int throttle_offered = 0;
  int throttle_low = 0;

  // Failures
  function automatic void fail(string message);
    failures++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void drain_model_errors();
    while (model.errors.size())
      fail({"sequencing: ", model.errors.pop_front()});
    while (model.bench_errors.size())
      fail({"bench schedule: ", model.bench_errors.pop_front()});
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.678;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Keep pclk off any rational phase of clk
  initial begin
    #3.217;
    forever #5 pclk = ~pclk;
  end

  // Monitor on clk
  always @(posedge clk) begin
    cycle = cycle + 1;
    monitor_edge();
  end

  task automatic monitor_edge();
    bit core_in_reset;
    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges == 1)
        reset_fall_cycle = cycle;
    end else begin
      if (model_in_reset && reset_low_edges == 0 && reset_fall_cycle != 0) begin
        model.core_reset_end(cycle);
        model_in_reset = 0;
      end
      reset_low_edges = 0;
    end
    core_in_reset = reset_low_edges > 3;

    if (checking) begin
      // Check control outputs
      if ($isunknown({s_prach_tready, s_pusch_tready, m_clean_tvalid}))
        fail("a stream control output is unknown");
      if (core_in_reset && (s_prach_tready || s_pusch_tready || m_clean_tvalid))
        fail($sformatf("core in reset but s_prach_tready %0b s_pusch_tready %0b m_clean_tvalid %0b",
                       s_prach_tready, s_pusch_tready, m_clean_tvalid));

      // Take PRACH bins, and check the cadence while the source holds TVALID high
      if (measuring && s_prach_tvalid && accepted_bins > 0)
        valid_cycles++;
      if (!s_prach_tvalid)
        valid_held = 0;
      if (measuring && s_prach_tvalid && s_prach_tready && accepted_bins > 0 && valid_held
          && cycle - last_accept_cycle != bin_cycles)
        fail($sformatf("bin accepted %0d cycles after the one before with s_prach_tvalid held high, expected %0d",
                       cycle - last_accept_cycle, bin_cycles));
      // Hold s_prach_tready to the cadence once m_clean_tready has been high long enough to empty the output buffer
      if (throttle_checking && s_prach_tvalid && cycle - last_accept_cycle >= bin_cycles
          && cycle - last_stall_cycle > THROTTLE_DRAIN) begin
        throttle_offered++;
        if (!s_prach_tready) begin
          throttle_low++;
          fail($sformatf("s_prach_tready low %0d cycles after the last accepted bin, with m_clean_tready high for %0d cycles",
                         cycle - last_accept_cycle, cycle - last_stall_cycle));
        end
      end
      if (s_prach_tvalid && s_prach_tready) begin
        expected_bin e = model.prach_beat(cycle, s_prach_tdata, s_prach_tuser, s_prach_tlast);
        last_accept_cycle = cycle;
        valid_held = 1;
        expected.push_back(e);
        prach_accepted = 1;
        prach_bins_total++;
        progress_cycle = cycle;
        if (measuring)
          accepted_bins++;
        if (model.prach_start_count != seen_start_count) begin
          seen_start_count = model.prach_start_count;
          last_start_cycle = cycle;
          $display("[%s] occasion %0d, tag %0d, %s at cycle %0d", test_name, seen_start_count,
                   model.prach_tag, model.read_valid ? "cancelled" : "bypassed", cycle);
        end
      end

      // Take PUSCH beats
      if (s_pusch_tvalid && s_pusch_tready) begin
        void'(model.pusch_beat(cycle, s_pusch_tdata, s_pusch_tuser, s_pusch_tlast));
        pusch_accepted = 1;
        pusch_beats_total++;
        pusch_occasion_beats++;
        progress_cycle = cycle;
        if (pusch_presenting_first)
          last_pusch_first_cycle = cycle;
        if (s_pusch_tlast) begin
          last_pusch_last_cycle = cycle;
          pusch_occasion_beats = 0;
        end
      end else if (s_pusch_tvalid && !pusch_overdue_reported && !core_in_reset
                   && model.pusch_overdue(cycle, s_pusch_tuser, pusch_present_cycle)) begin
        pusch_overdue_reported = 1;
        fail($sformatf("PUSCH beat (occasion %0d antenna %0d re %0d) presented at cycle %0d is still waiting",
                       s_pusch_tuser[12:11], s_pusch_tuser[10:7], s_pusch_tuser[6:0], pusch_present_cycle));
      end

      // Compare cleaned bins
      if (m_clean_tvalid && m_clean_tready)
        check_clean();
      if (clean_waiting && reset_low_edges == 0
          && (!m_clean_tvalid || m_clean_tdata != held_data || m_clean_tuser != held_user || m_clean_tlast != held_last))
        fail("m_clean changed while a beat waited for m_clean_tready");
      clean_waiting = m_clean_tvalid && !m_clean_tready;
      held_data = m_clean_tdata;
      held_user = m_clean_tuser;
      held_last = m_clean_tlast;
      if (!m_clean_tready)
        last_stall_cycle = cycle;
    end

    // Apply the core reset once it has surely acted
    if (reset_low_edges == 3) begin
      expected.delete();
      model.core_reset(reset_fall_cycle);
      model_in_reset = 1;
      pusch_occasion_beats = 0;
    end
    drain_model_errors();
  endtask

  task automatic check_clean();
    expected_bin e;
    int latency;
    string wanted;
    if ($isunknown({m_clean_tdata, m_clean_tuser, m_clean_tlast}))
      fail($sformatf("cleaned beat %0d has unknown bits", clean_beats));
    if (expected.size() == 0) begin
      fail($sformatf("cleaned beat %0d (tuser %04h) with no bin outstanding", clean_beats, m_clean_tuser));
      clean_beats++;
      return;
    end
    e = expected.pop_front();
    latency = int'(cycle - e.accept_cycle);
    wanted = "";
    foreach (e.candidate[i])
      wanted = {wanted, (i ? " or " : ""), $sformatf("%08h", e.candidate[i])};
    if (m_clean_tuser != e.user || m_clean_tlast != e.last)
      fail($sformatf("cleaned beat %0d: tuser/tlast %04h/%0b, expected %04h/%0b (bins leave in order)",
                     clean_beats, m_clean_tuser, m_clean_tlast, e.user, e.last));
    else if (!e.accepts(m_clean_tdata))
      fail($sformatf("cleaned beat %0d antenna %0d bin %0d occasion %0d %s: tdata %08h, expected %s",
                     clean_beats, e.user[13:10], e.user[9:0], e.user[15:14],
                     e.cancelled ? "cancelled" : "passed", m_clean_tdata, wanted));
    if (latency < latency_expected)
      fail($sformatf("cleaned beat %0d left after %0d cycles, below %0d", clean_beats, latency, latency_expected));
    else if (latency != latency_expected && last_stall_cycle < e.accept_cycle - 256)
      fail($sformatf("cleaned beat %0d left after %0d cycles with m_clean_tready high, expected %0d",
                     clean_beats, latency, latency_expected));
    if (measuring) begin
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end
    if (e.cancelled)
      cancelled_beats++;
    clean_digest = (clean_digest ^ m_clean_tdata) * 32'd16777619;
    clean_digest = (clean_digest ^ {15'd0, m_clean_tlast, m_clean_tuser}) * 32'd16777619;
    clean_beats++;
    progress_cycle = cycle;
  endtask

  // Monitor on pclk
  always @(posedge pclk) begin
    if (!presetn)
      bridge_low_edges++;
    else
      bridge_low_edges = 0;
    if (checking && bridge_low_edges > 3 && pready)
      fail("pready high while the bridge is in reset");
    if (checking && bridge_low_edges == 0 && $isunknown({pready, pslverr}))
      fail("pready or pslverr unknown");
  end

  // PRACH source
  initial begin
    prach_item_t item;
    forever begin
      while (stim.prach_queue.size() == 0) begin
        s_prach_tvalid = 0;
        prach_presenting = 0;
        prach_start_pending = 0;
        @(negedge clk);
      end
      item = stim.prach_queue.pop_front();
      prach_presenting = 1;
      if (prach_gap_percent > 0) begin
        s_prach_tvalid = 0;
        while ($urandom_range(99) < prach_gap_percent)
          @(negedge clk);
      end
      if (item.first) begin
        if (!prach_start_pending) begin
          s_prach_tvalid = 0;
          prach_start_pending = 1;
          @(negedge clk);
        end
        while (pusch_presenting_last || cycle - last_pusch_last_cycle < 80 || cycle - last_pusch_first_cycle < 40
               || (pusch_presenting_first && model.pusch_may_take(cycle, s_pusch_tuser, CLEAR_CYCLES - 40)))
        begin
          s_prach_tvalid = 0;
          @(negedge clk);
        end
      end
      s_prach_tvalid = 1;
      s_prach_tdata = item.data;
      s_prach_tuser = item.user;
      s_prach_tlast = item.last;
      if (item.last && stim.prach_queue.size() > 0)
        prach_start_pending = 1;
      prach_accepted = 0;
      do
        @(negedge clk);
      while (!prach_accepted);
      prach_accepted = 0;
      if (item.first)
        prach_start_pending = 0;
    end
  end

  // PUSCH source
  initial begin
    pusch_item_t item;
    forever begin
      while (stim.pusch_queue.size() == 0) begin
        s_pusch_tvalid = 0;
        pusch_presenting = 0;
        @(negedge clk);
      end
      item = stim.pusch_queue.pop_front();
      pusch_presenting = 1;
      if (pusch_gap_percent > 0 || item.wait_start >= 0) begin
        s_pusch_tvalid = 0;
        if (item.wait_start >= 0) begin
          while (model.prach_start_count < item.wait_start)
            @(negedge clk);
          repeat (item.wait_cycles) @(negedge clk);
        end
        while ($urandom_range(99) < pusch_gap_percent)
          @(negedge clk);
      end
      if (item.first && !item.last) begin
        s_pusch_tvalid = 0;
        while (prach_start_pending || cycle - last_start_cycle < 40)
          @(negedge clk);
      end
      if (item.last && !item.first) begin
        s_pusch_tvalid = 0;
        while (prach_start_pending)
          @(negedge clk);
      end
      s_pusch_tvalid = 1;
      s_pusch_tdata = item.data;
      s_pusch_tuser = item.user;
      s_pusch_tlast = item.last;
      pusch_presenting_first = item.first;
      pusch_presenting_last = item.last && !item.first;
      pusch_present_cycle = cycle + 1;
      pusch_overdue_reported = 0;
      pusch_accepted = 0;
      do
        @(negedge clk);
      while (!pusch_accepted);
      pusch_accepted = 0;
      pusch_presenting_first = 0;
      pusch_presenting_last = 0;
    end
  end

  // Correlator sink
  always @(negedge clk) begin
    if (sink_hold > 0) begin
      sink_hold--;
      m_clean_tready <= 0;
    end else if (sink_long_stall_percent > 0 && $urandom_range(999) < sink_long_stall_percent) begin
      sink_hold = $urandom_range(80, 20);
      m_clean_tready <= 0;
    end else begin
      m_clean_tready <= !($urandom_range(99) < sink_stall_percent);
    end
  end

  // Watchdog
  initial begin
    forever begin
      #2000;
      if (checking && cycle - progress_cycle > 40000) begin
        fail($sformatf("watchdog: no transfer for %0d cycles", cycle - progress_cycle));
        $display("BENCH FAIL");
        $finish;
      end
      if (cycle > 600000) begin
        fail("watchdog: the run exceeded 600000 cycles");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // APB master; response 0 OK, 1 PSLVERR, 2 abandoned by presetn, 3 timed out
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output int response);
    int waited = 0;
    read_data = 0;
    response = 0;
    @(posedge pclk);
    while (!presetn)
      @(posedge pclk);
    #1;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    apb_setup_cycle = cycle;
    apb_setup_time = $realtime;
    apb_accesses++;
    @(posedge pclk);
    if (!presetn) begin
      response = 2;
    end else begin
      #1;
      penable = 1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          response = 2;
          break;
        end
        if (pready) begin
          read_data = prdata;
          response = pslverr ? 1 : 0;
          break;
        end
        waited++;
        if (waited > 400) begin
          fail($sformatf("APB access to %03h never completed", address));
          response = 3;
          break;
        end
      end
    end
    #1;
    psel = 0;
    penable = 0;
    apb_end_cycle = cycle;
    progress_cycle = cycle;
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, output int response);
    bit [31:0] unused;
    model.write_begin(cycle, address, data);
    apb_access(1, address, data, unused, response);
    model.write_end(cycle, address, data, response != 0);
  endtask

  task automatic write_checked(input bit [11:0] address, input bit [31:0] data);
    int response;
    reg_write(address, data, response);
    if (response != 0 && model.mapped(address))
      fail($sformatf("APB write %03h = %08h gave response %0d", address, data, response));
    if (response != 1 && !model.mapped(address))
      fail($sformatf("APB write to unmapped %03h gave response %0d, expected PSLVERR", address, response));
  endtask

  // Retry while the bridge may still see the core in reset
  task automatic write_after_reset(input bit [11:0] address, input bit [31:0] data);
    int response;
    int tries = 0;
    do begin
      reg_write(address, data, response);
      tries++;
    end while (response == 1 && tries < 10);
    if (response != 0)
      fail($sformatf("APB write %03h after reset kept failing", address));
  endtask

  task automatic read_checked(input bit [11:0] address, output bit [31:0] value);
    int response;
    string wanted;
    apb_access(0, address, 0, value, response);
    if (!model.read_allowed(address, value, response == 1, apb_setup_cycle, apb_end_cycle, wanted))
      fail($sformatf("APB read %03h: %08h with pslverr %0b, expected %s", address, value, response == 1, wanted));
  endtask

  task automatic read_expect(input bit [11:0] address);
    bit [31:0] value;
    read_checked(address, value);
  endtask

  task automatic check_all_registers();
    read_expect(ADDR_CONTROL);
    read_expect(ADDR_STATUS);
    read_expect(ADDR_ERROR);
    read_expect(ADDR_BYPASS_COUNT);
    read_expect(ADDR_CANCEL_COUNT);
    for (int a = 0; a < 16; a++)
      read_expect(ADDR_BASE + 12'(4 * a));
    for (int j = 0; j < 8; j++)
      read_expect(ADDR_KERNEL_DATA + 12'(4 * j));
    read_expect(ADDR_KERNEL_CMD);
  endtask

  // Reset helpers
  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    repeat (8) @(posedge clk);
    checking = 1;
    #150;
    @(negedge clk);
    rst_n = 1;
    @(posedge pclk);
    #0.5;
    presetn = 1;
    repeat (8) @(posedge pclk);
    progress_cycle = cycle;
  endtask

  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic bridge_reset_pulse(int cycles);
    @(posedge pclk);
    #0.5;
    presetn = 0;
    repeat (cycles) @(posedge pclk);
    #0.5;
    presetn = 1;
  endtask

  // Wait helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_prach_idle();
    while (stim.prach_queue.size() || prach_presenting)
      @(negedge clk);
  endtask

  task automatic wait_pusch_idle();
    while (stim.pusch_queue.size() || pusch_presenting)
      @(negedge clk);
  endtask

  task automatic wait_drained();
    wait_prach_idle();
    wait_pusch_idle();
    while (expected.size())
      @(negedge clk);
    wait_cycles(4);
  endtask

  task automatic wait_start(int count);
    while (model.prach_start_count < count)
      @(negedge clk);
  endtask

  // Single-beat occasions before the streams are taken
  task automatic prime_streams();
    pusch_item_t item;
    stim.push_prach(stim.raw_bin(1000), 3, 0, 100, 0, 0);
    stim.push_prach(stim.raw_bin(1000), 3, 1, 700, 1, 0);
    item.data = stim.pusch_data(0, 8'h00, 0, 0);
    item.user = 13'h0;
    item.last = 1;
    item.first = 1;
    item.wait_start = -1;
    item.wait_cycles = 0;
    stim.pusch_queue.push_back(item);
    wait_prach_idle();
    wait_pusch_idle();
    next_tag = 0;
    stim.planned_starts = model.prach_start_count;
  endtask

  task automatic load_word(int word, bit [31:0] entries [8]);
    int order [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    order.shuffle();
    foreach (order[n]) begin
      int j = order[n];
      if (!model.kernel_data_known[j] || model.kernel_data[j] != entries[j])
        write_checked(ADDR_KERNEL_DATA + 12'(4 * j), entries[j]);
    end
    write_checked(ADDR_KERNEL_CMD, word);
  endtask

  // Load random words for the listed edges and some others
  task automatic load_kernels(int extra);
    bit [31:0] entries [8];
    stim.edge_list = '{0, 63, 64, 127};
    while (stim.edge_list.size() < 4 + extra) begin
      int e = $urandom_range(127);
      bit known = 0;
      foreach (stim.edge_list[i])
        known |= stim.edge_list[i] == e;
      if (!known)
        stim.edge_list.push_back(e);
    end
    foreach (entries[j])
      entries[j] = stim.random_entry();
    foreach (stim.edge_list[i]) begin
      for (int half = 0; half < 2; half++) begin
        for (int n = 0; n < 3; n++)
          entries[$urandom_range(7)] = stim.random_entry();
        load_word(2 * stim.edge_list[i] + half, entries);
      end
    end
    $display("[%s] kernel words loaded for %0d edge bins at cycle %0d", test_name, stim.edge_list.size(), cycle);
  endtask

  // Normal flow: PRACH occasion k with PUSCH k+1 during it
  task automatic queue_in_time(int count, int bin_count, int edge_percent, int antennas, int pusch_antennas, int res);
    for (int n = 0; n < count; n++) begin
      int start = stim.queue_prach(next_tag, bin_count, edge_percent, antennas);
      stim.queue_pusch(next_tag + 1, pusch_antennas, res, -1, start, 0, -1, 0);
      next_tag = (next_tag + 1) & 3;
    end
  endtask

  task automatic expect_outcomes(string label, int first_occasion, int bypassed, int cancelled);
    int b = model.bypassed_since(first_occasion);
    int c = model.cancelled_since(first_occasion);
    $display("[%s] %s: %0d occasions, %0d bypassed, %0d cancelled", test_name, label,
             model.occasions.size() - first_occasion, b, c);
    if (b != bypassed || c != cancelled)
      fail($sformatf("%s: model gives %0d bypassed and %0d cancelled, the interface examples give %0d and %0d",
                     label, b, c, bypassed, cancelled));
  endtask

  task automatic check_counters();
    read_expect(ADDR_BYPASS_COUNT);
    read_expect(ADDR_CANCEL_COUNT);
    read_expect(ADDR_STATUS);
    read_expect(ADDR_ERROR);
  endtask

  // Read ERROR once every event has settled, and hold bits 2:1 to the outcome of the interface
  task automatic expect_error(string label, bit late, bit unread);
    bit [31:0] value;
    wait_cycles(80);
    read_checked(ADDR_ERROR, value);
    $display("[%s] %s: ERROR %08h", test_name, label, value);
    if (value[31:3] != 0 || value[ERROR_PUSCH_LATE] != late || value[ERROR_SET_UNREAD] != unread)
      fail($sformatf("%s: ERROR reads %08h, expected PUSCH_LATE %0b and SET_UNREAD %0b", label, value, late, unread));
  endtask

  task automatic clear_sequencing_errors();
    write_checked(ADDR_ERROR, 32'h6);
  endtask

  // Queue a PUSCH occasion of one beat
  task automatic queue_single_beat(int tag);
    stim.queue_pusch(tag, 1, 1, -1, -1, 0, -1, 0);
  endtask

  task automatic start_run();
    power_up();
    $display("[%s] reset released at cycle %0d, checking reset values", test_name, cycle);
    check_all_registers();
    prime_streams();
  endtask

  // Sustained traffic for throughput, latency and power
  task automatic test_workload();
    int first;
    real per_bin;
    start_run();
    load_kernels(28);
    write_checked(ADDR_CONTROL, 1);
    first = stim.planned_starts;
    queue_in_time(10, 400, 60, 16, 8, 32);
    measuring = 1;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_prach_idle();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    wait_drained();
    measuring = 0;
    per_bin = real'(valid_cycles) / real'(accepted_bins - 1);
    $display("[%s] %0d bins accepted over %0d cycles with s_prach_tvalid high", test_name, accepted_bins, valid_cycles);
    $display("FIGURE cycles_per_bin %0.3f", per_bin);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (valid_cycles != bin_cycles * (accepted_bins - 1))
      fail($sformatf("%0d cycles for %0d bins from a source that was always valid, expected %0d a bin",
                     valid_cycles, accepted_bins, bin_cycles));
    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    else if (latency_max != latency_expected)
      fail($sformatf("latency is %0d cycles, expected %0d at LANES = %0d", latency_max, latency_expected, lanes));
    expect_outcomes("workload", first, 1, 9);
    check_counters();
  endtask

  // Occasion sequencing cases of the interface examples
  task automatic test_occasions();
    int k;
    int s [8];
    int first;
    start_run();
    load_kernels(12);
    write_checked(ADDR_CONTROL, 1);
    queue_in_time(2, 300, 50, 16, 8, 12);
    wait_prach_idle();
    check_counters();

    // PUSCH k+1 ends 100 cycles after PRACH k+1 starts, then six in time
    clear_sequencing_errors();
    k = next_tag;
    s[0] = stim.queue_prach(k, 300, 50, 16);
    s[1] = stim.queue_prach(k + 1, 300, 50, 16);
    stim.queue_pusch(k + 1, 8, 12, -1, s[0], 0, s[1], 100);
    stim.queue_pusch(k + 2, 8, 12, -1, s[1], 0, -1, 0);
    next_tag = k + 2;
    queue_in_time(6, 300, 50, 16, 8, 12);
    wait_start(s[1]);
    wait_cycles(60);
    read_expect(ADDR_STATUS);
    wait_prach_idle();
    expect_outcomes("late PUSCH set", s[0] - 1, 1, 7);
    check_counters();
    expect_error("late PUSCH set", 0, 1);

    // PUSCH k+1 twice
    clear_sequencing_errors();
    k = next_tag & 3;
    s[0] = stim.queue_prach(k, 300, 50, 16);
    stim.queue_pusch(k + 1, 8, 12, -1, s[0], 0, -1, 0);
    stim.queue_pusch(k + 1, 8, 12, -1, -1, 0, -1, 0);
    next_tag = k + 1;
    queue_in_time(4, 300, 50, 16, 8, 12);
    wait_prach_idle();
    expect_outcomes("duplicated PUSCH set", s[0] - 1, 0, 5);
    check_counters();
    expect_error("duplicated PUSCH set", 1, 0);

    // PRACH occasion k+1 missing
    clear_sequencing_errors();
    k = next_tag & 3;
    s[0] = stim.queue_prach(k, 300, 50, 16);
    stim.queue_pusch(k + 1, 8, 12, -1, s[0], 0, -1, 0);
    stim.queue_pusch(k + 2, 8, 12, -1, s[0], 0, -1, 0);
    s[1] = stim.queue_prach(k + 2, 300, 50, 16);
    stim.queue_pusch(k + 3, 8, 12, -1, s[1], 0, -1, 0);
    next_tag = k + 3;
    queue_in_time(3, 300, 50, 16, 8, 12);
    wait_prach_idle();
    expect_outcomes("missing PRACH occasion", s[0] - 1, 1, 4);
    check_counters();
    expect_error("missing PRACH occasion", 1, 1);

    // PUSCH set k+1 ready only after PRACH k+2 starts, run to k+6
    clear_sequencing_errors();
    k = next_tag & 3;
    s[0] = stim.queue_prach(k, 300, 50, 16);
    s[1] = stim.queue_prach(k + 1, 300, 50, 16);
    s[2] = stim.queue_prach(k + 2, 300, 50, 16);
    stim.queue_pusch(k + 1, 8, 12, -1, s[0], 0, s[2], 100);
    stim.queue_pusch(k + 2, 4, 12, -1, -1, 0, -1, 0);
    stim.queue_pusch(k + 3, 8, 12, -1, -1, 0, -1, 0);
    next_tag = k + 3;
    queue_in_time(4, 300, 50, 16, 8, 12);
    wait_prach_idle();
    expect_outcomes("tag distance two", s[0] - 1, 2, 5);
    check_counters();
    expect_error("tag distance two", 1, 1);

    // BASE change while a set is ready
    clear_sequencing_errors();
    k = next_tag & 3;
    s[0] = stim.queue_prach(k, 400, 50, 16);
    stim.queue_pusch(k + 1, 8, 12, -1, s[0], 0, -1, 0);
    wait_pusch_idle();
    for (int a = 0; a < 8; a++)
      write_checked(ADDR_BASE + 12'(4 * a), a == 1 ? model.base[0] + 8'd8 : 8'($urandom));
    $display("[%s] BASE rewritten at cycle %0d with a set ready", test_name, cycle);
    next_tag = k + 1;
    first = s[0] - 1;
    queue_in_time(4, 300, 50, 16, 8, 12);
    wait_prach_idle();
    expect_outcomes("BASE change", first, 0, 5);
    expect_error("BASE change", 0, 0);

    // Counters clear on write
    check_counters();
    write_checked(ADDR_BYPASS_COUNT, 32'h0000_1234);
    write_checked(ADDR_CANCEL_COUNT, 32'hFFFF_FFFF);
    check_counters();

    sequencing_rows();
  endtask

  // Every row of the two sequencing tables, short occasions on eight antennas
  task automatic sequencing_rows();
    int p;
    int first;
    wait_drained();
    p = model.prach_tag;
    first = model.occasions.size();

    // Start with a read set and the other set free
    void'(stim.queue_prach(p + 1, 60, 50, 8));
    wait_prach_idle();
    p = (p + 1) & 3;
    clear_sequencing_errors();
    expect_error("rows, start", 0, 0);

    // First PUSCH beat with d = 0, then d = 3, each late
    queue_single_beat(p);
    wait_pusch_idle();
    expect_error("first PUSCH beat with d = 0", 1, 0);
    write_checked(ADDR_ERROR, 32'h2);
    expect_error("PUSCH_LATE written with one", 0, 0);
    queue_single_beat(p + 3);
    wait_pusch_idle();
    expect_error("first PUSCH beat with d = 3", 1, 0);
    write_checked(ADDR_ERROR, 32'h2);
    expect_error("PUSCH_LATE written with one", 0, 0);

    // First beat with d = 1 fills the free set
    stim.queue_pusch(p + 1, 8, 12, -1, -1, 0, -1, 0);
    wait_pusch_idle();
    expect_error("first PUSCH beat with d = 1", 0, 0);

    // First beat with d = 2 waits for the start that reads the set of d = 0 and frees the old read set
    stim.queue_pusch(p + 2, 8, 12, -1, -1, 0, -1, 0);
    wait_cycles(200);
    void'(stim.queue_prach(p + 1, 60, 50, 8));
    wait_prach_idle();
    wait_pusch_idle();
    p = (p + 1) & 3;
    expect_error("first PUSCH beat with d = 2, ready set with d = 0", 0, 0);

    // A ready set with d = 1 is kept through a repeated tag, then read
    void'(stim.queue_prach(p, 60, 50, 8));
    void'(stim.queue_prach(p + 1, 60, 50, 8));
    wait_prach_idle();
    p = (p + 1) & 3;
    expect_error("ready set with d = 1", 0, 0);

    // A ready set with d = 3 is freed unread
    stim.queue_pusch(p + 1, 8, 12, -1, -1, 0, -1, 0);
    wait_pusch_idle();
    void'(stim.queue_prach(p + 2, 60, 50, 8));
    wait_prach_idle();
    p = (p + 2) & 3;
    expect_error("ready set with d = 3", 0, 1);
    write_checked(ADDR_ERROR, 32'h4);
    expect_error("SET_UNREAD written with one", 0, 0);

    // A ready set with d = 2 is freed unread
    stim.queue_pusch(p + 1, 8, 12, -1, -1, 0, -1, 0);
    wait_pusch_idle();
    void'(stim.queue_prach(p + 3, 60, 50, 8));
    wait_prach_idle();
    p = (p + 3) & 3;
    expect_error("ready set with d = 2", 0, 1);
    write_checked(ADDR_ERROR, 32'h4);
    expect_error("SET_UNREAD written with one", 0, 0);

    // Two ready sets with d = 0: the first one ready is read, and the other is freed unread
    stim.queue_pusch(p + 1, 8, 12, -1, -1, 0, -1, 0);
    stim.queue_pusch(p + 1, 8, 12, -1, -1, 0, -1, 0);
    wait_pusch_idle();
    void'(stim.queue_prach(p + 1, 200, 50, 8));
    wait_prach_idle();
    p = (p + 1) & 3;
    expect_error("two ready sets with d = 0", 0, 1);
    expect_outcomes("sequencing rows", first, 3, 4);
    check_counters();
    clear_sequencing_errors();
    next_tag = (p + 1) & 3;
    queue_in_time(2, 100, 50, 8, 8, 12);
    wait_prach_idle();
    expect_error("rows, in time after", 0, 0);
  endtask

  // One reset scenario in which PUSCH k+1 is cut at RE 900 of 2048
  task automatic partial_set_reset(string label);
    int k = next_tag & 3;
    int s [3];
    s[0] = stim.queue_prach(k, 400, 50, 16);
    s[1] = stim.queue_prach(k + 1, 300, 50, 16);
    s[2] = stim.queue_prach(k + 2, 300, 50, 16);
    stim.queue_pusch(k + 1, 16, 16, -1, s[0], 0, -1, 0);
    stim.queue_pusch(k + 2, 8, 16, -1, s[1], 0, -1, 0);
    stim.queue_pusch(k + 3, 8, 16, -1, s[2], 0, -1, 0);
    next_tag = k + 3;
    while (!(model.pusch_in_occasion && s_pusch_tuser[12:11] == 2'(k + 1) && pusch_occasion_beats >= 113))
      @(negedge clk);
    $display("[%s] %s: rst_n at PUSCH beat %0d of occasion %0d, cycle %0d", test_name, label,
             pusch_occasion_beats, (k + 1) & 3, cycle);
    core_reset_pulse(64);
    first_access_after_core_reset();
    write_after_reset(ADDR_CONTROL, 1);
    wait_prach_idle();
    expect_outcomes(label, s[1] - 1, 1, 1);
    expect_error(label, 0, 0);
  endtask

  // A read in the first pclk cycle after rst_n rises gives PSLVERR or the reset value
  task automatic first_access_after_core_reset();
    bit [31:0] value;
    int response;
    apb_access(0, ADDR_CONTROL, 0, value, response);
    if (!(response == 1 || (response == 0 && value == 0)))
      fail($sformatf("read in the first pclk cycle after rst_n rose: response %0d value %08h", response, value));
    $display("[%s] first APB access after rst_n: response %0d", test_name, response);
  endtask

  task automatic test_resets();
    int k;
    int s [4];
    bit [31:0] value;
    int response;
    start_run();
    load_kernels(12);
    write_checked(ADDR_CONTROL, 1);
    queue_in_time(2, 300, 50, 16, 8, 12);
    wait_prach_idle();

    // Partial set after a core reset, once in each set
    partial_set_reset("partial set, even claim");
    queue_in_time(1, 300, 50, 16, 8, 12);
    partial_set_reset("partial set, odd claim");

    // presetn alone in mid-traffic, then an access in its first pclk cycle
    k = next_tag & 3;
    s[0] = stim.queue_prach(k, 300, 50, 16);
    stim.queue_pusch(k + 1, 8, 12, -1, s[0], 0, -1, 0);
    next_tag = k + 1;
    wait_start(s[0]);
    wait_cycles(100);
    bridge_reset_pulse(4);
    apb_access_now(0, ADDR_CONTROL, 0, value, response);
    if (response != 0 || value != 1)
      fail($sformatf("read in the first pclk cycle after presetn rose: response %0d value %08h", response, value));
    wait_prach_idle();
    check_counters();

    // Core reset while PUSCH leads by two occasions
    k = next_tag & 3;
    s[0] = stim.queue_prach(k, 500, 50, 16);
    stim.queue_pusch(k + 1, 8, 16, -1, s[0], 0, -1, 0);
    stim.queue_pusch(k + 2, 8, 16, -1, -1, 0, -1, 0);
    stim.queue_pusch(k + 3, 8, 16, -1, -1, 0, -1, 0);
    s[1] = stim.queue_prach(k + 1, 300, 50, 16);
    s[2] = stim.queue_prach(k + 2, 300, 50, 16);
    s[3] = stim.queue_prach(k + 3, 300, 50, 16);
    stim.queue_pusch(k + 4, 8, 12, -1, s[3], 0, -1, 0);
    next_tag = k + 4;
    while (!(pusch_presenting_first && s_pusch_tuser[12:11] == 2'(k + 2) && model.prach_start_count >= s[0]))
      @(negedge clk);
    wait_cycles(40);
    $display("[%s] rst_n with PUSCH occasion %0d waiting at cycle %0d", test_name, (k + 2) & 3, cycle);
    core_reset_pulse(64);
    first_access_after_core_reset();
    write_after_reset(ADDR_CONTROL, 1);
    wait_prach_idle();
    expect_outcomes("reset with PUSCH two ahead", s[1] - 1, 2, 1);
    expect_error("reset with PUSCH two ahead", 0, 0);

    // Both resets together at their minimum length in mid-traffic
    k = next_tag & 3;
    s[0] = stim.queue_prach(k, 400, 50, 16);
    s[1] = stim.queue_prach(k + 1, 300, 50, 16);
    s[2] = stim.queue_prach(k + 2, 300, 50, 16);
    stim.queue_pusch(k + 1, 8, 12, -1, s[0], 0, -1, 0);
    stim.queue_pusch(k + 2, 8, 12, -1, s[1], 0, -1, 0);
    next_tag = k + 2;
    wait_start(s[0]);
    wait_cycles(150);
    fork
      core_reset_pulse(64);
      bridge_reset_pulse(4);
    join_any
    wait (presetn);
    apb_access_now(0, ADDR_CONTROL, 0, value, response);
    if (!(response == 1 || (response == 0 && value == 0)))
      fail($sformatf("read in the first pclk cycle after both resets: response %0d value %08h", response, value));
    wait (rst_n);
    write_after_reset(ADDR_CONTROL, 1);
    wait_prach_idle();
    expect_outcomes("both resets", s[1] - 1, 1, 1);
    expect_error("both resets", 0, 0);

    short_occasions_after_reset();
    queue_in_time(2, 300, 50, 16, 8, 12);
    wait_drained();
    errors_through_resets();
    check_all_registers();
  endtask

  // All three ERROR bits through presetn alone, then through rst_n
  task automatic errors_through_resets();
    int p = model.prach_tag;
    queue_single_beat(p);
    wait_pusch_idle();
    stim.push_prach(stim.raw_bin(1000), p + 2, 0, 1000, 1, 1);
    stim.planned_starts++;
    wait_prach_idle();
    expect_error("late beat, unread set and bin 1000", 1, 1);
    bridge_reset_pulse(4);
    $display("[%s] presetn alone with ERROR set at cycle %0d", test_name, cycle);
    expect_error("after presetn alone", 1, 1);
    core_reset_pulse(64);
    $display("[%s] rst_n with ERROR set at cycle %0d", test_name, cycle);
    wait_cycles(100);
    expect_error("after rst_n", 0, 0);
  endtask

  // Short occasions after a core reset
  // PUSCH k+2 must claim the second set as soon as PRACH k+1 starts, long before the first set is released.
  task automatic short_occasions_after_reset();
    int k;
    int s [3];
    wait_drained();
    $display("[%s] rst_n with both streams idle at cycle %0d", test_name, cycle);
    core_reset_pulse(64);
    write_after_reset(ADDR_CONTROL, 1);
    prime_streams();
    while (cycle < model.reset_end_cycle + CLAIM_LIMIT)
      @(negedge clk);

    // Queue three occasions of 40 bins, each PUSCH set short enough to end within its PRACH occasion
    k = next_tag;
    s[0] = stim.queue_prach(k, 40, 80, 2);
    s[1] = stim.queue_prach(k + 1, 40, 80, 2);
    s[2] = stim.queue_prach(k + 2, 40, 80, 2);
    stim.queue_pusch(k + 1, 2, 6, -1, s[0], 0, -1, 0);
    stim.queue_pusch(k + 2, 2, 6, -1, s[1], 0, -1, 0);
    next_tag = k + 3;
    wait_prach_idle();
    expect_outcomes("short occasions after reset", s[0] - 1, 1, 2);
    check_counters();
  endtask

  // APB access that starts its setup phase in the current pclk cycle
  task automatic apb_access_now(input bit write, input bit [11:0] address, input bit [31:0] data,
                                output bit [31:0] read_data, output int response);
    int waited = 0;
    read_data = 0;
    response = 0;
    #0.5;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    apb_setup_cycle = cycle;
    apb_setup_time = $realtime;
    apb_accesses++;
    @(posedge pclk);
    #1;
    penable = 1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        response = 2;
        break;
      end
      if (pready) begin
        read_data = prdata;
        response = pslverr ? 1 : 0;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %03h never completed", address));
        response = 3;
        break;
      end
    end
    #1;
    psel = 0;
    penable = 0;
    apb_end_cycle = cycle;
  endtask

  // A write starting in one pclk cycle around a reset of one or both sides
  task automatic reset_window(int kind, int offset, int parity);
    bit core = kind != 1;
    bit bridge = kind != 0;
    int target = (offset + 15) % 15;
    bit [7:0] previous = 8'($urandom);
    bit [7:0] value = 8'($urandom);
    bit [7:0] marker = 8'($urandom);
    bit [7:0] reset_value = 8'(16 * target);
    bit [7:0] allowed [$];
    bit [31:0] read_data;
    int response = 0;
    realtime fall_time = 0;
    realtime rise_time = 0;
    realtime setup_time = 0;
    string label = $sformatf("%s reset, write in pclk cycle %0d, %s accesses before",
                             kind == 0 ? "core" : (kind == 1 ? "bridge" : "both"), offset, parity ? "odd" : "even");
    while (value == previous || value == reset_value)
      value = 8'($urandom);
    while (marker == 8'hF0)
      marker = 8'($urandom);

    // Known state ahead of the window
    write_after_reset(ADDR_CONTROL, 1);
    write_checked(ADDR_BASE + 12'(4 * target), previous);
    if (parity)
      read_expect(ADDR_STATUS);
    if (bridge && !core) begin
      write_checked(ADDR_ERROR, 1);
      stim.push_prach(stim.raw_bin(1000), 0, 0, 1000, 1, 0);
      wait_prach_idle();
      wait_cycles(30);
    end else begin
      write_checked(ADDR_BASE + 12'd60, marker);
    end

    fork
      begin
        repeat (4) @(posedge pclk);
        #0.5;
        fall_time = $realtime;
        if (core)
          rst_n = 0;
        if (bridge)
          presetn = 0;
        fork
          if (bridge) begin
            repeat (4) @(posedge pclk);
            #0.5;
            presetn = 1;
          end
          if (core) begin
            repeat (64) @(posedge clk);
            @(negedge clk);
            rst_n = 1;
            rise_time = $realtime;
          end
        join
      end
      begin
        repeat (4 + offset) @(posedge pclk);
        #0.5;
        model.write_begin(cycle, ADDR_BASE + 12'(4 * target), value);
        apb_access_now(1, ADDR_BASE + 12'(4 * target), {24'd0, value}, read_data, response);
        setup_time = apb_setup_time;
        model.write_end(cycle, ADDR_BASE + 12'(4 * target), value, 1);
      end
    join

    // Judge the response and the outcomes it allows
    if (core) begin
      if (setup_time < fall_time) begin
        allowed.push_back(reset_value);
      end else if (setup_time + 10.0 < rise_time) begin
        if (response == 0)
          fail({label, ": completed without PSLVERR while the core was in reset"});
        allowed.push_back(reset_value);
      end else if (setup_time < rise_time + 50.0) begin
        allowed.push_back(response == 0 ? value : reset_value);
        if (response >= 2)
          fail({label, ": no response after rst_n rose"});
      end else begin
        if (response != 0)
          fail($sformatf("%s: response %0d, the bridge must see the core out of reset by now", label, response));
        allowed.push_back(value);
      end
    end else begin
      if (setup_time < fall_time) begin
        if (response == 0)
          allowed.push_back(value);
        else if (response == 2) begin
          allowed.push_back(previous);
          allowed.push_back(value);
        end else
          fail($sformatf("%s: response %0d with the core running", label, response));
      end else begin
        if (response != 0)
          fail($sformatf("%s: response %0d for the first access after presetn", label, response));
        allowed.push_back(value);
      end
    end
    repeat (8) @(posedge pclk);

    // Read every BASE, CONTROL and ERROR back
    for (int a = 0; a < 16; a++) begin
      if (a == target) begin
        bit hit = 0;
        int read_response;
        apb_access(0, ADDR_BASE + 12'(4 * a), 0, read_data, read_response);
        foreach (allowed[i])
          hit |= read_data == {24'd0, allowed[i]};
        if (!hit || read_response != 0)
          fail($sformatf("%s: BASE[%0d] reads %02h (response %0d), allowed %p", label, a, read_data,
                         read_response, allowed));
        model.adopt(ADDR_BASE + 12'(4 * a), read_data);
      end else begin
        read_expect(ADDR_BASE + 12'(4 * a));
      end
    end
    read_expect(ADDR_CONTROL);
    read_expect(ADDR_ERROR);
  endtask

  task automatic test_apb();
    bit [31:0] value;
    bit [31:0] entries [8];
    int response;
    bit [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h03C, 12'h0A0, 12'h0C4, 12'h100, 12'h7FC, 12'hFFC};
    start_run();

    // Read-write registers and unlisted bits
    write_checked(ADDR_CONTROL, 32'hFFFF_FFFF);
    read_expect(ADDR_CONTROL);
    write_checked(ADDR_CONTROL, 32'hFFFF_FFFE);
    read_expect(ADDR_CONTROL);
    for (int a = 0; a < 16; a++)
      write_checked(ADDR_BASE + 12'(4 * a), $urandom);
    for (int a = 0; a < 16; a++)
      read_expect(ADDR_BASE + 12'(4 * a));
    foreach (entries[j]) begin
      entries[j] = $urandom;
      write_checked(ADDR_KERNEL_DATA + 12'(4 * j), entries[j]);
    end
    for (int j = 0; j < 8; j++)
      read_expect(ADDR_KERNEL_DATA + 12'(4 * j));
    write_checked(ADDR_KERNEL_CMD, 32'hFFFF_FE2A);
    read_expect(ADDR_KERNEL_CMD);
    for (int j = 0; j < 8; j++)
      write_checked(ADDR_KERNEL_DATA + 12'(4 * j), 0);
    write_checked(ADDR_KERNEL_CMD, 32'h0000_012A);
    read_expect(ADDR_KERNEL_CMD);
    for (int j = 0; j < 8; j++)
      read_expect(ADDR_KERNEL_DATA + 12'(4 * j));

    // Byte offsets within a word are ignored
    write_checked(12'h047, 32'h0000_00A5);
    read_expect(12'h046);
    read_expect(12'h044);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      write_checked(unmapped[i], 32'hFFFF_FFFF);
      read_expect(unmapped[i]);
    end
    check_all_registers();

    // ERROR is write-one-to-clear
    for (int j = 0; j < 16; j++)
      write_checked(ADDR_BASE + 12'(4 * j), 16 * j);
    stim.push_prach(stim.raw_bin(1000), 1, 2, 839, 0, 0);
    stim.push_prach(stim.raw_bin(1000), 1, 2, 1023, 1, 0);
    wait_drained();
    read_expect(ADDR_ERROR);
    write_checked(ADDR_ERROR, 0);
    read_expect(ADDR_ERROR);
    write_checked(ADDR_ERROR, 32'hFFFF_FFFF);
    read_expect(ADDR_ERROR);

    // Counters count with cancellation off and clear on write
    queue_in_time(3, 100, 0, 16, 4, 8);
    wait_drained();
    check_counters();
    write_checked(ADDR_CANCEL_COUNT, 0);
    check_counters();
    write_checked(ADDR_BYPASS_COUNT, 0);
    check_counters();

    sequencing_errors_apb();

    // Handshake around one-sided and joint resets
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = -2; offset <= 10; offset++)
        reset_window(0, offset, parity);
      for (int offset = -3; offset <= 5; offset++)
        if (offset < 0 || offset >= 4)
          reset_window(1, offset, parity);
      for (int offset = -2; offset <= 10; offset++)
        if (offset < 0 || offset >= 4)
          reset_window(2, offset, parity);
      $display("[%s] reset windows with %s accesses before done at cycle %0d", test_name,
               parity ? "odd" : "even", cycle);
    end
    check_all_registers();
  endtask

  // Sequencing bits: set, cleared one at a time, bits 31:3, and events against the clearing write
  task automatic sequencing_errors_apb();
    int p = model.prach_tag;
    int start;
    queue_single_beat(p);
    wait_pusch_idle();
    void'(stim.queue_prach(p + 2, 1, 0, 16));
    wait_prach_idle();
    expect_error("late beat and unread set", 1, 1);
    write_checked(ADDR_ERROR, 32'hFFFF_FFF8);
    expect_error("ERROR written with bits 31:3", 1, 1);
    write_checked(ADDR_ERROR, 32'h0);
    expect_error("ERROR written with 0", 1, 1);
    write_checked(ADDR_ERROR, 32'h2);
    expect_error("ERROR written with 2", 0, 1);
    write_checked(ADDR_ERROR, 32'h4);
    expect_error("ERROR written with 4", 0, 0);
    start = cycle;
    error_clear_race(ERROR_PUSCH_LATE);
    error_clear_race(ERROR_SET_UNREAD);
    $display("[%s] clear races done in %0d cycles", test_name, cycle - start);
  endtask

  // Move the event one clk cycle a trial across a write of one to its own bit
  task automatic error_clear_race(int index);
    string name = index == ERROR_PUSCH_LATE ? "PUSCH_LATE" : "SET_UNREAD";
    int trials = 0;
    int kept = 0;
    int cleared = 0;
    int later = 0;
    int kept_first = 1000000;
    int cleared_last = -1000000;
    // Scale the sweep with the clk period, since the write lasts a fixed number of pclk cycles
    int race_last = int'(RACE_LAST * 0.678 / period_ns);
    for (int delay = RACE_FIRST; delay <= race_last; delay++) begin
      int p = model.prach_tag;
      int starts = model.prach_start_count;
      longint decision = 0;
      longint setup = 0;
      longint finish = 0;
      int offset;
      bit [31:0] value;

      // Fill a set that the next occasion start finds at d = 3
      if (index == ERROR_SET_UNREAD) begin
        queue_single_beat(p + 1);
        wait_pusch_idle();
        wait_cycles(100);
      end

      @(posedge pclk);
      fork
        begin
          repeat (2) @(posedge pclk);
          write_checked(ADDR_ERROR, 32'(1) << index);
          setup = apb_setup_cycle;
          finish = apb_end_cycle;
        end
        begin
          wait_cycles(delay);
          if (index == ERROR_PUSCH_LATE) begin
            queue_single_beat(p);
            wait_pusch_idle();
            decision = last_pusch_first_cycle;
          end else begin
            void'(stim.queue_prach(p + 2, 1, 0, 16));
            wait_start(starts + 1);
            decision = last_start_cycle;
          end
        end
      join
      wait_cycles(80);
      read_checked(ADDR_ERROR, value);
      model.adopt_error(cycle, value);

      // Judge the outcome against the clearing write
      offset = int'(decision - setup);
      trials++;
      if (decision > finish && !value[index])
        fail($sformatf("%s event at cycle %0d, after the clearing write ended at cycle %0d, is lost",
                       name, decision, finish));
      if (decision < setup - ERROR_DELAY && value[index])
        fail($sformatf("%s event at cycle %0d, %0d cycles before the setup phase of the clearing write, was not cleared",
                       name, decision, setup - decision));
      if (decision > finish)
        later++;
      if (value[index]) begin
        if (decision <= finish)
          kept++;
        if (offset < kept_first)
          kept_first = offset;
      end else begin
        if (decision >= setup - ERROR_DELAY)
          cleared++;
        if (offset > cleared_last)
          cleared_last = offset;
      end
    end
    $display("[%s] %s against its clearing write: %0d trials, cleared up to %0d and kept from %0d cycles after the setup phase, %0d kept and %0d cleared within the write, %0d after it",
             test_name, name, trials, cleared_last, kept_first, kept, cleared, later);
    if (kept == 0 || cleared == 0 || later == 0)
      fail($sformatf("%s: the events did not fall on both sides of the clear within the write and after it", name));
  endtask

  // Kernel rewrites in random entry order while edge bins flow
  task automatic test_kernel();
    bit [31:0] entries [8];
    int touched [$];
    int commits = 0;
    start_run();
    load_kernels(12);
    write_checked(ADDR_CONTROL, 1);
    queue_in_time(10, 400, 90, 16, 8, 16);
    wait_start(stim.planned_starts - 8);
    while (stim.prach_queue.size() > 100) begin
      int word = 2 * stim.edge_list[$urandom_range(stim.edge_list.size() - 1)] + $urandom_range(1);
      foreach (entries[j])
        entries[j] = stim.random_entry();
      load_word(word, entries);
      touched.push_back(word);
      commits++;
      if (commits % 4 == 0) begin
        write_checked(ADDR_KERNEL_CMD, 32'h100 | touched[$urandom_range(touched.size() - 1)]);
        for (int j = 0; j < 8; j++)
          read_expect(ADDR_KERNEL_DATA + 12'(4 * j));
      end
    end
    $display("[%s] %0d kernel words rewritten during traffic", test_name, commits);
    wait_drained();

    // Read back through KERNEL_CMD READ
    foreach (stim.edge_list[i])
      for (int half = 0; half < 2; half++) begin
        write_checked(ADDR_KERNEL_CMD, 32'h100 | (2 * stim.edge_list[i] + half));
        for (int j = 0; j < 8; j++)
          read_expect(ADDR_KERNEL_DATA + 12'(4 * j));
      end
    read_expect(ADDR_KERNEL_CMD);
    check_counters();
  endtask

  // Check one RE against d times H in real arithmetic
  real remodulation_error = 0.0;

  task automatic check_re(int modulation, bit [7:0] bits, int h_i, int h_q);
    int n_value [4] = '{2, 10, 42, 170};
    int x_i;
    int x_q;
    real scale = 16384.0 / $sqrt(real'(n_value[modulation]));
    real d_i = $floor(real'(constellation::level(modulation, {bits[6], bits[4], bits[2], bits[0]})) * scale + 0.5);
    real d_q = $floor(real'(constellation::level(modulation, {bits[7], bits[5], bits[3], bits[1]})) * scale + 0.5);
    real exact_i = (d_i * h_i - d_q * h_q) / 65536.0;
    real exact_q = (d_i * h_q + d_q * h_i) / 65536.0;
    real error_i;
    real error_q;
    remodulator::resource_element(modulation, bits, h_i, h_q, x_i, x_q);
    error_i = real'(x_i) - exact_i;
    error_q = real'(x_q) - exact_q;
    if (error_i < 0.0)
      error_i = -error_i;
    if (error_q < 0.0)
      error_q = -error_q;
    if (error_i > 0.5 || error_q > 0.5)
      fail($sformatf("model RE %0d,%0d differs from d H = %f,%f", x_i, x_q, exact_i, exact_q));
    if (error_i > remodulation_error)
      remodulation_error = error_i;
    if (error_q > remodulation_error)
      remodulation_error = error_q;
    if (x_i > 18850 || x_i < -18850 || x_q > 18850 || x_q < -18850)
      fail($sformatf("RE %0d,%0d is outside the Q3.13 range of the specification", x_i, x_q));
  endtask

  // Every constellation point on RE p = 16 a + r, read back one per edge bin
  task automatic queue_points(int tag, int kind, int wait_start);
    pusch_item_t beats [$];
    for (int p = 0; p < 256; p++) begin
      pusch_item_t item;
      int modulation = 3;
      bit [7:0] bits = 8'(p);
      int h_i;
      int h_q;
      real angle = 6.283185307179586 * real'(p) / 256.0;
      case (kind)
        1: begin
          h_i = int'(32767.0 * $cos(angle));
          h_q = int'(32767.0 * $sin(angle));
        end
        2: begin
          h_i = 32440;
          h_q = 32440;
        end
        3: begin
          h_i = int'(32767.0 * $cos(angle + 0.0122718));
          h_q = int'(32767.0 * $sin(angle * 37.0));
          h_q = int'(32767.0 * $sin(angle * 37.0 + 0.0122718));
          h_i = int'(32767.0 * $cos(angle * 37.0 + 0.0122718));
        end
        4: begin
          h_i = (p % 2) ? 32767 : -32768;
          h_q = (p % 4 < 2) ? 32767 : -32768;
        end
        5: begin
          h_i = stim.random_h();
          h_q = stim.random_h();
          if (p < 4) begin
            modulation = 0;
            bits = {6'($urandom), p[1:0]};
          end else if (p < 20) begin
            modulation = 1;
            bits = {4'($urandom), 4'(p - 4)};
          end else if (p < 84) begin
            modulation = 2;
            bits = {2'($urandom), 6'(p - 20)};
          end
        end
        default: begin
          modulation = $urandom_range(3);
          bits = 8'($urandom);
          h_i = stim.random_h();
          h_q = stim.random_h();
        end
      endcase
      check_re(modulation, bits, h_i, h_q);
      item.data = stim.pusch_data(modulation, bits, h_i, h_q);
      item.user = {tag[1:0], 4'(p / 16), 7'(p % 16)};
      item.wait_start = -1;
      item.wait_cycles = 0;
      item.first = 0;
      item.last = 0;
      beats.push_back(item);
    end
    beats.shuffle();
    beats[0].first = 1;
    beats[0].wait_start = wait_start;
    beats[255].last = 1;
    foreach (beats[i])
      stim.pusch_queue.push_back(beats[i]);
  endtask

  task automatic queue_point_bins(int tag);
    prach_item_t occasion [$];
    for (int n = 0; n < 320; n++) begin
      prach_item_t item;
      int bin = n < 256 ? n % 16 : $urandom_range(774, 64);
      int antenna = n < 256 ? n / 16 : $urandom_range(15);
      item.data = stim.raw_bin(8000);
      item.user = {tag[1:0], antenna[3:0], bin[9:0]};
      item.first = 0;
      item.last = 0;
      occasion.push_back(item);
    end
    occasion.shuffle();
    occasion[0].first = 1;
    occasion[319].last = 1;
    foreach (occasion[i])
      stim.prach_queue.push_back(occasion[i]);
    stim.planned_starts++;
  endtask

  task automatic test_remodulate();
    int first;
    start_run();

    // Tap e mod 8 of edge bin e reads RE e of its antenna with a coefficient of 1/4
    stim.edge_list.delete();
    for (int e = 0; e < 16; e++) begin
      stim.edge_list.push_back(e);
      write_checked(ADDR_KERNEL_DATA + 12'(4 * (e % 8)), {8'(e / 8), 12'd0, 12'd512});
      write_checked(ADDR_KERNEL_CMD, 2 * e);
      write_checked(ADDR_KERNEL_DATA + 12'(4 * (e % 8)), 0);
      write_checked(ADDR_KERNEL_CMD, 2 * e + 1);
    end
    write_checked(ADDR_CONTROL, 1);
    first = stim.planned_starts;
    queue_point_bins(0);
    for (int kind = 1; kind <= 7; kind++) begin
      queue_points(kind & 3, kind, stim.planned_starts);
      queue_point_bins(kind & 3);
    end
    wait_prach_idle();
    $display("[%s] largest RE error against d H in real arithmetic: %0.3f LSB", test_name, remodulation_error);
    expect_outcomes("constellations", first, 1, 7);
    check_counters();
  endtask

  // Backpressure, source gaps and half-filled sets
  task automatic test_stalls();
    int first;
    start_run();
    load_kernels(20);
    write_checked(ADDR_CONTROL, 1);
    sink_stall_percent = 30;
    sink_long_stall_percent = 15;
    prach_gap_percent = 20;
    pusch_gap_percent = 10;
    first = stim.planned_starts;
    queue_in_time(8, 250, 60, 4, 4, 64);
    wait_prach_idle();
    sink_stall_percent = 70;
    queue_in_time(2, 250, 60, 4, 4, 64);
    wait_drained();
    sink_stall_percent = 0;
    sink_long_stall_percent = 0;
    expect_outcomes("stalls", first, 1, 9);
    check_counters();
  endtask

  // Source gaps of every length with m_clean_tready high
  task automatic test_throttle();
    int first;
    start_run();
    load_kernels(8);
    write_checked(ADDR_CONTROL, 1);
    first = stim.planned_starts;
    prach_gap_percent = 40;
    throttle_checking = 1;
    queue_in_time(6, 400, 60, 16, 8, 32);
    wait_prach_idle();
    throttle_checking = 0;
    prach_gap_percent = 0;
    wait_drained();
    $display("[%s] %0d cycles with a bin offered after the cadence and m_clean_tready high, s_prach_tready low in %0d",
             test_name, throttle_offered, throttle_low);
    if (throttle_offered < 1000)
      fail($sformatf("only %0d cycles with a bin offered after the cadence", throttle_offered));
    expect_outcomes("throttle", first, 1, 5);
    check_counters();
  endtask

  // Band edges, out-of-range bins and cancellation switched mid-traffic
  task automatic queue_edge_occasion(int tag);
    int chosen [12] = '{0, 63, 775, 838, 64, 774, 839, 840, 1023, 0, 838, 400};
    for (int n = 0; n < 300; n++) begin
      int bin = ($urandom_range(3) == 0) ? stim.pick_edge_bin() : chosen[$urandom_range(11)];
      stim.push_prach(stim.raw_bin(32767), tag, $urandom_range(15), bin, n == 299, n == 0);
    end
    stim.planned_starts++;
  endtask

  task automatic test_edges();
    int first;
    int s;
    start_run();
    load_kernels(4);
    write_checked(ADDR_CONTROL, 1);
    first = stim.planned_starts;
    for (int n = 0; n < 6; n++) begin
      queue_edge_occasion(next_tag);
      stim.queue_pusch(next_tag + 1, 16, 12, -1, stim.planned_starts, 0, -1, 0);
      next_tag = (next_tag + 1) & 3;
    end

    // Switch cancellation off and on while bins flow
    wait_start(first + 2);
    wait_cycles(100);
    read_expect(ADDR_ERROR);
    write_checked(ADDR_CONTROL, 0);
    wait_cycles(200);
    write_checked(ADDR_CONTROL, 1);
    wait_start(first + 4);
    wait_cycles(100);
    read_expect(ADDR_STATUS);
    write_checked(ADDR_CONTROL, 0);
    wait_start(first + 5);
    write_checked(ADDR_CONTROL, 1);
    wait_drained();
    expect_outcomes("edges", first, 1, 5);
    check_counters();
    write_checked(ADDR_ERROR, 1);
    read_expect(ADDR_ERROR);
  endtask

  // Main sequence
  initial begin
    int misses;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($urandom(seed));
    $display("[%s] seed %0d, clk period %0.3f ns, LANES %0d expected", test_name, seed, period_ns, lanes);

    // Set the cadence and latency of the build under test
    if (lanes == 4) begin
      bin_cycles = 4;
      latency_expected = 17;
    end else if (lanes != 8) begin
      fail($sformatf("+lanes=%0d, the block is built with 4 or 8 lanes", lanes));
    end
    misses = constellation::self_check();
    if (misses != 0)
      fail($sformatf("constellation table differs from round(L 2^14 / sqrt(N)) in %0d places", misses));
    case (test_name)
      "workload": test_workload();
      "occasions": test_occasions();
      "resets": test_resets();
      "apb": test_apb();
      "kernel": test_kernel();
      "remodulate": test_remodulate();
      "stalls": test_stalls();
      "edges": test_edges();
      "throttle": test_throttle();
      default: fail({"unknown test ", test_name});
    endcase
    wait_drained();
    $display("[%s] %0d PRACH bins, %0d PUSCH beats, %0d cleaned beats (%0d cancelled), %0d occasions, %0d APB accesses, %0d cycles",
             test_name, prach_bins_total, pusch_beats_total, clean_beats, cancelled_beats,
             model.occasions.size(), apb_accesses, cycle);
    $display("[%s] digest of the cleaned beats %08h", test_name, clean_digest);
    if (failures == 0 && cancelled_beats == 0 && test_name != "apb")
      fail("no bin was cancelled in this run");
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
