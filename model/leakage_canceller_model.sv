// Leakage canceller reference model
package leakage_canceller_model;

  localparam int BIN_COUNT    = 839;
  localparam int EDGE_BINS    = 64;
  localparam int HIGH_EDGE    = 775;
  localparam int READY_GAP    = 64;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLAIM_LIMIT  = 300;
  localparam int ERROR_DELAY  = 16;

  localparam int ERROR_BIN_RANGE  = 0;
  localparam int ERROR_PUSCH_LATE = 1;
  localparam int ERROR_SET_UNREAD = 2;

  localparam bit [11:0] ADDR_CONTROL      = 12'h000;
  localparam bit [11:0] ADDR_STATUS       = 12'h004;
  localparam bit [11:0] ADDR_ERROR        = 12'h008;
  localparam bit [11:0] ADDR_BYPASS_COUNT = 12'h00C;
  localparam bit [11:0] ADDR_CANCEL_COUNT = 12'h010;
  localparam bit [11:0] ADDR_BASE         = 12'h040;
  localparam bit [11:0] ADDR_KERNEL_DATA  = 12'h080;
  localparam bit [11:0] ADDR_KERNEL_CMD   = 12'h0C0;

  typedef enum int {SET_FREE, SET_FILLING, SET_READY, SET_READ} set_state_t;
  typedef enum int {BEAT_DROPPED, BEAT_WRITTEN} beat_result_t;

  function automatic int signed16(bit [15:0] value);
    logic signed [15:0] wide = value;
    return int'(wide);
  endfunction

  function automatic int signed12(bit [11:0] value);
    logic signed [11:0] wide = value;
    return int'(wide);
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic bit is_edge(int bin);
    return (bin < EDGE_BINS) || (bin >= HIGH_EDGE && bin < BIN_COUNT);
  endfunction

  function automatic int edge_index(int bin);
    return (bin < EDGE_BINS) ? bin : bin - 711;
  endfunction

  // Constellation of TS 38.211 clause 5.1 in Q2.14
  class constellation;

    static function int magnitude(int modulation, int level);
      int table_value [4][8] = '{
        '{11585,     0,     0,     0,     0,     0,     0,     0},
        '{ 5181, 15543,     0,     0,     0,     0,     0,     0},
        '{ 2528,  7584, 12641, 17697,     0,     0,     0,     0},
        '{ 1257,  3770,  6283,  8796, 11309, 13823, 16336, 18849}};
      return table_value[modulation][(level - 1) / 2];
    endfunction

    // Take the level from b0, b2, b4, b6 (or the odd bits) in bits 0 to 3
    static function int level(int modulation, bit [3:0] b);
      int s0 = 1 - 2 * b[0];
      int s1 = 1 - 2 * b[1];
      int s2 = 1 - 2 * b[2];
      int s3 = 1 - 2 * b[3];
      case (modulation)
        0: return s0;
        1: return s0 * (2 - s1);
        2: return s0 * (4 - s1 * (2 - s2));
        default: return s0 * (8 - s1 * (4 - s2 * (2 - s3)));
      endcase
    endfunction

    static function int component(int modulation, bit [3:0] b);
      int l = level(modulation, b);
      if (l < 0)
        return -magnitude(modulation, -l);
      return magnitude(modulation, l);
    endfunction

    static function void point(int modulation, bit [7:0] bits, output int d_i, output int d_q);
      d_i = component(modulation, {bits[6], bits[4], bits[2], bits[0]});
      d_q = component(modulation, {bits[7], bits[5], bits[3], bits[1]});
    endfunction

    // Check the table against round(L 2^14 / sqrt(N)), returning the number of misses
    static function int self_check();
      int n_value [4] = '{2, 10, 42, 170};
      int levels [4] = '{1, 2, 4, 8};
      int misses = 0;
      for (int m = 0; m < 4; m++)
        for (int k = 0; k < levels[m]; k++) begin
          real exact = real'(2 * k + 1) * 16384.0 / $sqrt(real'(n_value[m]));
          int rounded = int'($floor(exact + 0.5));
          if (rounded != magnitude(m, 2 * k + 1))
            misses++;
        end
      return misses;
    endfunction

  endclass

  // Re-modulated RE in Q3.13
  class remodulator;

    static function void resource_element(int modulation, bit [7:0] bits, int h_i, int h_q,
                                          output int x_i, output int x_q);
      int d_i;
      int d_q;
      longint sum_i;
      longint sum_q;
      constellation::point(modulation, bits, d_i, d_q);
      sum_i = longint'(d_i) * h_i - longint'(d_q) * h_q + 64'sd32768;
      sum_q = longint'(d_i) * h_q + longint'(d_q) * h_i + 64'sd32768;
      x_i = int'(sum_i >>> 16);
      x_q = int'(sum_q >>> 16);
    endfunction

    static function void from_beat(bit [63:0] data, output int x_i, output int x_q);
      resource_element(int'(data[41:40]), data[39:32], signed16(data[15:0]), signed16(data[31:16]),
                       x_i, x_q);
    endfunction

  endclass

  // One set of eight banks with its captured bases
  class buffer_set;
    set_state_t state;
    int tag;
    bit [7:0] base [16];
    bit [31:0] bank [8][256];
    longint free_cycle;
    longint last_cycle;

    function new();
      state = SET_FREE;
      tag = 0;
      free_cycle = 0;
      last_cycle = 0;
      foreach (base[a])
        base[a] = 8'(16 * a);
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < 8; b++)
        for (int w = 0; w < 256; w++)
          bank[b][w] = 32'd0;
    endfunction

    function void write(int antenna, int re, int x_i, int x_q);
      int address = (int'(base[antenna]) + re / 8) % 256;
      bank[re % 8][address] = {x_q[15:0], x_i[15:0]};
    endfunction

    function bit [31:0] read(int bank_index, int antenna, int offset);
      return bank[bank_index][(int'(base[antenna]) + offset) % 256];
    endfunction
  endclass

  // Bin estimate and cleaned bin
  class projection;

    static function void estimate(buffer_set set, bit [31:0] word_low [8], bit [31:0] word_high [8],
                                  int antenna, output longint e_i, output longint e_q);
      longint sum_i = 0;
      longint sum_q = 0;
      for (int k = 0; k < 16; k++) begin
        bit [31:0] entry = (k < 8) ? word_low[k] : word_high[k - 8];
        bit [31:0] re = set.read(k % 8, antenna, int'(entry[31:24]));
        longint c_i = signed12(entry[11:0]);
        longint c_q = signed12(entry[23:12]);
        longint x_i = signed16(re[15:0]);
        longint x_q = signed16(re[31:16]);
        sum_i += c_i * x_i - c_q * x_q;
        sum_q += c_i * x_q + c_q * x_i;
      end
      e_i = (sum_i + 64'sd256) >>> 9;
      e_q = (sum_q + 64'sd256) >>> 9;
    endfunction

    static function bit [31:0] clean(bit [31:0] raw, longint e_i, longint e_q);
      int y_i = saturate16(longint'(signed16(raw[15:0])) - e_i);
      int y_q = saturate16(longint'(signed16(raw[31:16])) - e_q);
      return {y_q[15:0], y_i[15:0]};
    endfunction

  endclass

  // Expected cleaned beat, with every outcome the interface allows
  class expected_bin;
    bit [31:0] candidate [$];
    bit [15:0] user;
    bit last;
    bit cancelled;
    longint accept_cycle;

    function new();
      user = 0;
      last = 0;
      cancelled = 0;
      accept_cycle = 0;
    endfunction

    function bit accepts(bit [31:0] data);
      foreach (candidate[i])
        if (candidate[i] == data)
          return 1;
      return 0;
    endfunction
  endclass

  // Value of a register over time
  class register_history;
    longint at [$];
    int value [$];

    function new();
      at.delete();
      value.delete();
    endfunction

    function void set(longint cycle, int new_value);
      at.push_back(cycle);
      value.push_back(new_value);
      while (at.size() > 64) begin
        void'(at.pop_front());
        void'(value.pop_front());
      end
    endfunction

    function int current();
      return value.size() ? value[value.size() - 1] : 0;
    endfunction

    // Accept a value held at some time in [from_cycle, to_cycle]
    function bit allows(int read_value, longint from_cycle, longint to_cycle);
      int held = 0;
      for (int i = 0; i < at.size(); i++) begin
        if (at[i] <= from_cycle)
          held = value[i];
        else if (at[i] <= to_cycle && value[i] == read_value)
          return 1;
      end
      return held == read_value;
    endfunction

    // The same for values whose bits 18:16 mark bits 2:0 that may read either way
    function bit allows_masked(int read_value, longint from_cycle, longint to_cycle);
      int held = 0;
      for (int i = 0; i < at.size(); i++) begin
        if (at[i] <= from_cycle)
          held = value[i];
        else if (at[i] <= to_cycle && masked_match(read_value, value[i]))
          return 1;
      end
      return masked_match(read_value, held);
    endfunction

    static function bit masked_match(int read_value, int stored);
      return ((read_value ^ stored) & ~(stored >> 16) & 7) == 0;
    endfunction
  endclass

  // Occasion record for directed checks
  typedef struct {
    longint cycle;
    int tag;
    bit cancelled;
  } occasion_record_t;

  class canceller_model;

    // Register mirror
    bit enable;
    bit [7:0] base [16];
    bit [31:0] kernel_data [8];
    bit kernel_data_known [8];
    bit [8:0] kernel_command;
    bit [31:0] kernel [256][8];
    bit kernel_written [256];
    register_history status_history;
    register_history error_history;
    bit [2:0] error_value;
    bit [2:0] error_unsettled;
    longint error_event_cycle [3];
    register_history bypass_history;
    register_history cancel_history;
    int bypass_count;
    int cancel_count;

    // APB write in flight
    bit pending_valid;
    bit [11:0] pending_address;
    bit [31:0] pending_data;
    longint pending_cycle;
    longint last_reset_cycle;

    // Occasion state
    buffer_set sets [2];
    bit in_reset;
    longint reset_end_cycle;
    bit prach_taken;
    bit prach_previous_last;
    bit tag_known;
    int prach_tag;
    bit read_valid;
    int read_set;
    longint prach_start_cycle;
    int prach_start_count;
    bit pusch_taken;
    bit pusch_in_occasion;
    int pusch_fill_set;
    occasion_record_t occasions [$];

    string errors [$];
    string bench_errors [$];

    function new();
      sets[0] = new();
      sets[1] = new();
      for (int w = 0; w < 256; w++) begin
        kernel_written[w] = 0;
        for (int j = 0; j < 8; j++)
          kernel[w][j] = 0;
      end
      status_history = new();
      error_history = new();
      bypass_history = new();
      cancel_history = new();
      pending_valid = 0;
      pending_address = 0;
      pending_data = 0;
      pending_cycle = 0;
      last_reset_cycle = -1;
      prach_start_count = 0;
      occasions.delete();
      core_reset(0);
      core_reset_end(0);
    endfunction

    function void fail(string message);
      errors.push_back(message);
    endfunction

    function void bench_fail(string message);
      bench_errors.push_back(message);
    endfunction

    // Reset of the core domain; the kernel table keeps its contents
    function void core_reset(longint cycle);
      in_reset = 1;
      last_reset_cycle = cycle;
      enable = 0;
      foreach (base[a])
        base[a] = 8'(16 * a);
      foreach (kernel_data[j]) begin
        kernel_data[j] = 0;
        kernel_data_known[j] = 1;
      end
      kernel_command = 0;
      bypass_count = 0;
      cancel_count = 0;
      status_history.set(cycle, 0);
      error_history.set(cycle, 0);
      error_value = 0;
      error_unsettled = 0;
      foreach (error_event_cycle[i])
        error_event_cycle[i] = -1000000;
      bypass_history.set(cycle, 0);
      cancel_history.set(cycle, 0);
      foreach (sets[s]) begin
        sets[s].state = SET_FREE;
        sets[s].clear();
        sets[s].free_cycle = cycle;
      end
      prach_taken = 0;
      prach_previous_last = 0;
      tag_known = 0;
      prach_tag = 0;
      read_valid = 0;
      read_set = 0;
      prach_start_cycle = cycle;
      pusch_taken = 0;
      pusch_in_occasion = 0;
      pusch_fill_set = -1;
    endfunction

    // Both sets are cleared after the reset ends
    function void core_reset_end(longint cycle);
      in_reset = 0;
      reset_end_cycle = cycle;
      foreach (sets[s])
        sets[s].free_cycle = cycle;
    endfunction

    function int status_value();
      return (read_valid ? 1 : 0) | (tag_known ? 2 : 0) | (prach_tag << 4);
    endfunction

    // Sticky ERROR bits, with the bits that a clear left open in bits 18:16
    function int error_word();
      return int'(error_value) | (int'(error_unsettled) << 16);
    endfunction

    function void error_event(longint cycle, int index);
      error_value[index] = 1;
      error_unsettled[index] = 0;
      error_event_cycle[index] = cycle;
      error_history.set(cycle, error_word());
    endfunction

    // An event from ERROR_DELAY cycles before the write's setup phase on may land before or after its clear
    function void error_clear(longint cycle, bit [2:0] mask);
      for (int i = 0; i < 3; i++)
        if (mask[i]) begin
          error_value[i] = 0;
          error_unsettled[i] = error_event_cycle[i] >= pending_cycle - ERROR_DELAY;
        end
      error_history.set(cycle, error_word());
    endfunction

    // Take the bits that a clear left open from a read
    function void adopt_error(longint cycle, bit [31:0] value);
      error_value = (error_value & ~error_unsettled) | (value[2:0] & error_unsettled);
      error_unsettled = 0;
      error_history.set(cycle, error_word());
    endfunction

    function void free_set(int s, longint cycle);
      sets[s].state = SET_FREE;
      sets[s].clear();
      sets[s].free_cycle = cycle;
    endfunction

    // Start of a PRACH occasion
    function void occasion_start(longint cycle, int tag);
      int previous = read_valid ? read_set : -1;
      int found = -1;
      bit unread = 0;
      occasion_record_t record;
      prach_tag = tag;
      tag_known = 1;
      prach_start_cycle = cycle;
      prach_start_count++;
      foreach (sets[s]) begin
        if (sets[s].state == SET_READY) begin
          int d = (sets[s].tag - tag) & 3;
          if (cycle - sets[s].last_cycle < READY_GAP)
            bench_fail($sformatf("occasion start at cycle %0d is %0d cycles after a PUSCH TLAST",
                                 cycle, cycle - sets[s].last_cycle));
          if (d == 0 && found >= 0) begin
            int later = (sets[s].last_cycle > sets[found].last_cycle) ? s : found;
            found = (later == found) ? s : found;
            free_set(later, cycle);
            unread = 1;
          end else if (d == 0) begin
            found = s;
          end else if (d != 1) begin
            free_set(s, cycle);
            unread = 1;
          end
        end
      end
      if (previous >= 0)
        free_set(previous, cycle);
      if (unread)
        error_event(cycle, ERROR_SET_UNREAD);
      record.cycle = cycle;
      record.tag = tag;
      record.cancelled = found >= 0;
      occasions.push_back(record);
      if (found >= 0) begin
        sets[found].state = SET_READ;
        read_set = found;
        read_valid = 1;
        if (cancel_count < 65535)
          cancel_count++;
        cancel_history.set(cycle, cancel_count);
      end else begin
        read_valid = 0;
        if (bypass_count < 65535)
          bypass_count++;
        bypass_history.set(cycle, bypass_count);
      end
      status_history.set(cycle, status_value());
    endfunction

    // Kernel word as the table holds it, or with the pending commit applied
    function void kernel_word(int word, bit with_pending, output bit [31:0] entries [8], output bit known);
      if (with_pending && pending_valid && pending_address == ADDR_KERNEL_CMD && !pending_data[8]
          && int'(pending_data[7:0]) == word) begin
        entries = kernel_data;
        known = 1;
        foreach (kernel_data_known[j])
          known &= kernel_data_known[j];
      end else begin
        entries = kernel[word];
        known = kernel_written[word];
      end
    endfunction

    function bit [31:0] cleaned(bit [31:0] raw, int antenna, int e, bit with_pending, output bit known);
      bit [31:0] low [8];
      bit [31:0] high [8];
      bit known_low;
      bit known_high;
      longint e_i;
      longint e_q;
      kernel_word(2 * e, with_pending, low, known_low);
      kernel_word(2 * e + 1, with_pending, high, known_high);
      known = known_low && known_high;
      projection::estimate(sets[read_set], low, high, antenna, e_i, e_q);
      return projection::clean(raw, e_i, e_q);
    endfunction

    // Accepted PRACH bin
    function expected_bin prach_beat(longint cycle, bit [31:0] data, bit [15:0] user, bit last);
      expected_bin result = new();
      int bin = int'(user[9:0]);
      int antenna = int'(user[13:10]);
      int tag = int'(user[15:14]);
      bit edge_bin = is_edge(bin);
      bit pending_enable = pending_valid && pending_address == ADDR_CONTROL;
      result.user = user;
      result.last = last;
      result.accept_cycle = cycle;
      if (bin >= BIN_COUNT)
        error_event(cycle, ERROR_BIN_RANGE);
      if (prach_taken && prach_previous_last)
        occasion_start(cycle, tag);
      if (prach_taken && read_valid && edge_bin) begin
        bit enable_option [$];
        bit kernel_option [$];
        enable_option.push_back(enable);
        if (pending_enable && pending_data[0] != enable)
          enable_option.push_back(pending_data[0]);
        kernel_option.push_back(0);
        if (pending_valid && pending_address == ADDR_KERNEL_CMD && !pending_data[8])
          kernel_option.push_back(1);
        foreach (enable_option[i]) begin
          if (enable_option[i]) begin
            result.cancelled = 1;
            foreach (kernel_option[k]) begin
              bit known;
              bit [31:0] value = cleaned(data, antenna, edge_index(bin), kernel_option[k], known);
              if (!known)
                bench_fail($sformatf("bin %0d is cancelled with a kernel word that was never written", bin));
              if (!result.accepts(value))
                result.candidate.push_back(value);
            end
          end else if (!result.accepts(data)) begin
            result.candidate.push_back(data);
          end
        end
      end else begin
        result.candidate.push_back(data);
      end
      if (last)
        prach_taken = 1;
      prach_previous_last = last;
      return result;
    endfunction

    // Accepted PUSCH beat
    function beat_result_t pusch_beat(longint cycle, bit [63:0] data, bit [12:0] user, bit last);
      beat_result_t result = BEAT_DROPPED;
      if (!pusch_taken) begin
        if (last)
          pusch_taken = 1;
        return BEAT_DROPPED;
      end
      if (!pusch_in_occasion) begin
        int tag = int'(user[12:11]);
        int d = (tag - prach_tag) & 3;
        pusch_in_occasion = 1;
        pusch_fill_set = -1;
        if (!tag_known) begin
          fail($sformatf("PUSCH occasion %0d accepted at cycle %0d while the PRACH tag is unknown",
                         tag, cycle));
        end else if (d == 2) begin
          fail($sformatf("PUSCH occasion %0d accepted at cycle %0d during PRACH occasion %0d (d = 2 must wait)",
                         tag, cycle, prach_tag));
        end else if (d == 1) begin
          int chosen = -1;
          foreach (sets[s])
            if (sets[s].state == SET_FREE && (chosen < 0 || sets[s].free_cycle < sets[chosen].free_cycle))
              chosen = s;
          if (chosen < 0) begin
            fail($sformatf("PUSCH occasion %0d accepted at cycle %0d with no free set", tag, cycle));
          end else begin
            if (cycle - sets[chosen].free_cycle < CLEAR_CYCLES)
              fail($sformatf("PUSCH occasion %0d claimed a set at cycle %0d, %0d cycles after it was freed",
                             tag, cycle, cycle - sets[chosen].free_cycle));
            if (pending_valid && pending_address >= ADDR_BASE && pending_address < ADDR_KERNEL_DATA)
              bench_fail("a BASE write is in flight while a PUSCH occasion claims a set");
            sets[chosen].state = SET_FILLING;
            sets[chosen].tag = tag;
            sets[chosen].base = base;
            pusch_fill_set = chosen;
          end
        end else begin
          error_event(cycle, ERROR_PUSCH_LATE);
        end
      end
      if (pusch_fill_set >= 0) begin
        int x_i;
        int x_q;
        remodulator::from_beat(data, x_i, x_q);
        sets[pusch_fill_set].write(int'(user[10:7]), int'(user[6:0]), x_i, x_q);
        result = BEAT_WRITTEN;
      end
      if (last) begin
        pusch_in_occasion = 0;
        if (pusch_fill_set >= 0) begin
          sets[pusch_fill_set].state = SET_READY;
          sets[pusch_fill_set].last_cycle = cycle;
        end
        pusch_fill_set = -1;
      end
      return result;
    endfunction

    // Whether a waiting PUSCH beat should have been taken by now
    function bit pusch_overdue(longint cycle, bit [12:0] user, longint present_cycle);
      longint since = (present_cycle > reset_end_cycle) ? present_cycle : reset_end_cycle;
      if (in_reset)
        return 0;
      if (pusch_in_occasion)
        return cycle - since > 2;
      if (!pusch_taken)
        return cycle - since > 8;
      if (!tag_known)
        return 0;
      if (prach_start_cycle > since)
        since = prach_start_cycle;
      case ((int'(user[12:11]) - prach_tag) & 3)
        2: return 0;
        1: begin
          foreach (sets[s])
            if (sets[s].state == SET_FREE && cycle > sets[s].free_cycle + CLAIM_LIMIT + 16 && cycle - since > 16)
              return 1;
          return 0;
        end
        default: return cycle - since > 64;
      endcase
    endfunction

    // Whether the block may take a presented PUSCH beat now or within the margin
    function bit pusch_may_take(longint cycle, bit [12:0] user, int clear_margin);
      if (in_reset)
        return 0;
      if (!pusch_taken || pusch_in_occasion)
        return 1;
      if (!tag_known)
        return 0;
      case ((int'(user[12:11]) - prach_tag) & 3)
        2: return 0;
        1: begin
          foreach (sets[s])
            if (sets[s].state == SET_FREE && cycle >= sets[s].free_cycle + clear_margin)
              return 1;
          return 0;
        end
        default: return 1;
      endcase
    endfunction

    // APB accesses as seen by the register file
    function void write_begin(longint cycle, bit [11:0] address, bit [31:0] data);
      pending_valid = 1;
      pending_address = {address[11:2], 2'b00};
      pending_data = data;
      pending_cycle = cycle;
    endfunction

    function bit mapped(bit [11:0] address);
      bit [11:0] a = {address[11:2], 2'b00};
      return a <= ADDR_CANCEL_COUNT || (a >= ADDR_BASE && a < ADDR_KERNEL_DATA + 32) || a == ADDR_KERNEL_CMD;
    endfunction

    // Apply a write once it completed without error and no core reset came since its start
    function void write_end(longint cycle, bit [11:0] address, bit [31:0] data, bit error);
      bit [11:0] a = {address[11:2], 2'b00};
      pending_valid = 0;
      if (error || last_reset_cycle >= pending_cycle)
        return;
      if (a == ADDR_CONTROL)
        enable = data[0];
      else if (a == ADDR_ERROR && data[2:0] != 0)
        error_clear(cycle, data[2:0]);
      else if (a == ADDR_BYPASS_COUNT) begin
        bypass_count = 0;
        bypass_history.set(cycle, 0);
      end else if (a == ADDR_CANCEL_COUNT) begin
        cancel_count = 0;
        cancel_history.set(cycle, 0);
      end else if (a >= ADDR_BASE && a < ADDR_KERNEL_DATA)
        base[(a - ADDR_BASE) / 4] = data[7:0];
      else if (a >= ADDR_KERNEL_DATA && a < ADDR_KERNEL_DATA + 32) begin
        kernel_data[(a - ADDR_KERNEL_DATA) / 4] = data;
        kernel_data_known[(a - ADDR_KERNEL_DATA) / 4] = 1;
      end else if (a == ADDR_KERNEL_CMD) begin
        int word = int'(data[7:0]);
        kernel_command = data[8:0];
        if (data[8]) begin
          kernel_data = kernel[word];
          foreach (kernel_data_known[j])
            kernel_data_known[j] = kernel_written[word];
        end else begin
          kernel[word] = kernel_data;
          kernel_written[word] = 1;
          foreach (kernel_data_known[j])
            kernel_written[word] &= kernel_data_known[j];
        end
      end
    endfunction

    // Check a read against the register mirror; returns 1 when the value is allowed
    function bit read_allowed(bit [11:0] address, bit [31:0] value, bit error,
                              longint setup_cycle, longint end_cycle, output string expected);
      bit [11:0] a = {address[11:2], 2'b00};
      longint from_cycle = setup_cycle - 48;
      expected = "";
      if (!mapped(address)) begin
        expected = "PSLVERR and 0";
        return error && value == 0;
      end
      if (error) begin
        expected = "no PSLVERR";
        return 0;
      end
      if (a == ADDR_CONTROL) begin
        expected = $sformatf("%0h", enable);
        return value == {31'd0, enable};
      end
      if (a == ADDR_STATUS) begin
        expected = $sformatf("%0h (or a value held within the access)", status_history.current());
        return value[31:6] == 0 && value[3:2] == 0 && status_history.allows(int'(value), from_cycle, end_cycle);
      end
      if (a == ADDR_ERROR) begin
        expected = $sformatf("%0h", error_value);
        if (error_unsettled != 0)
          expected = $sformatf("%0h with bits %0h either way", error_value, error_unsettled);
        return value[31:3] == 0 && error_history.allows_masked(int'(value), from_cycle, end_cycle);
      end
      if (a == ADDR_BYPASS_COUNT) begin
        expected = $sformatf("%0d", bypass_count);
        return value[31:16] == 0 && bypass_history.allows(int'(value), from_cycle, end_cycle);
      end
      if (a == ADDR_CANCEL_COUNT) begin
        expected = $sformatf("%0d", cancel_count);
        return value[31:16] == 0 && cancel_history.allows(int'(value), from_cycle, end_cycle);
      end
      if (a >= ADDR_BASE && a < ADDR_KERNEL_DATA) begin
        expected = $sformatf("%0h", base[(a - ADDR_BASE) / 4]);
        return value == {24'd0, base[(a - ADDR_BASE) / 4]};
      end
      if (a >= ADDR_KERNEL_DATA && a < ADDR_KERNEL_DATA + 32) begin
        int j = (a - ADDR_KERNEL_DATA) / 4;
        expected = kernel_data_known[j] ? $sformatf("%08h", kernel_data[j]) : "any (word never written)";
        return !kernel_data_known[j] || value == kernel_data[j];
      end
      expected = $sformatf("%0h", kernel_command);
      return value == {23'd0, kernel_command};
    endfunction

    // Take a value read back where the interface allows more than one outcome
    function void adopt(bit [11:0] address, bit [31:0] value);
      bit [11:0] a = {address[11:2], 2'b00};
      if (a == ADDR_CONTROL)
        enable = value[0];
      else if (a >= ADDR_BASE && a < ADDR_KERNEL_DATA)
        base[(a - ADDR_BASE) / 4] = value[7:0];
      else if (a >= ADDR_KERNEL_DATA && a < ADDR_KERNEL_DATA + 32) begin
        kernel_data[(a - ADDR_KERNEL_DATA) / 4] = value;
        kernel_data_known[(a - ADDR_KERNEL_DATA) / 4] = 1;
      end else if (a == ADDR_KERNEL_CMD)
        kernel_command = value[8:0];
    endfunction

    function int cancelled_since(int first_occasion);
      int count = 0;
      for (int i = first_occasion; i < occasions.size(); i++)
        count += occasions[i].cancelled;
      return count;
    endfunction

    function int bypassed_since(int first_occasion);
      return occasions.size() - first_occasion - cancelled_since(first_occasion);
    endfunction

  endclass

endpackage
