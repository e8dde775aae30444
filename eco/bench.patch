--- a/model/leakage_canceller_model.sv
+++ b/model/leakage_canceller_model.sv
@@ -7,6 +7,11 @@
   localparam int READY_GAP    = 64;
   localparam int CLEAR_CYCLES = 256;
   localparam int CLAIM_LIMIT  = 300;
+  localparam int ERROR_DELAY  = 16;
+
+  localparam int ERROR_BIN_RANGE  = 0;
+  localparam int ERROR_PUSCH_LATE = 1;
+  localparam int ERROR_SET_UNREAD = 2;
 
   localparam bit [11:0] ADDR_CONTROL      = 12'h000;
   localparam bit [11:0] ADDR_STATUS       = 12'h004;
@@ -245,6 +250,22 @@
       end
       return held == read_value;
     endfunction
+
+    // The same for values whose bits 18:16 mark bits 2:0 that may read either way
+    function bit allows_masked(int read_value, longint from_cycle, longint to_cycle);
+      int held = 0;
+      for (int i = 0; i < at.size(); i++) begin
+        if (at[i] <= from_cycle)
+          held = value[i];
+        else if (at[i] <= to_cycle && masked_match(read_value, value[i]))
+          return 1;
+      end
+      return masked_match(read_value, held);
+    endfunction
+
+    static function bit masked_match(int read_value, int stored);
+      return ((read_value ^ stored) & ~(stored >> 16) & 7) == 0;
+    endfunction
   endclass
 
   // Occasion record for directed checks
@@ -266,6 +287,9 @@
     bit kernel_written [256];
     register_history status_history;
     register_history error_history;
+    bit [2:0] error_value;
+    bit [2:0] error_unsettled;
+    longint error_event_cycle [3];
     register_history bypass_history;
     register_history cancel_history;
     int bypass_count;
@@ -345,6 +369,10 @@
       cancel_count = 0;
       status_history.set(cycle, 0);
       error_history.set(cycle, 0);
+      error_value = 0;
+      error_unsettled = 0;
+      foreach (error_event_cycle[i])
+        error_event_cycle[i] = -1000000;
       bypass_history.set(cycle, 0);
       cancel_history.set(cycle, 0);
       foreach (sets[s]) begin
@@ -376,6 +404,35 @@
       return (read_valid ? 1 : 0) | (tag_known ? 2 : 0) | (prach_tag << 4);
     endfunction
 
+    // Sticky ERROR bits, with the bits that a clear left open in bits 18:16
+    function int error_word();
+      return int'(error_value) | (int'(error_unsettled) << 16);
+    endfunction
+
+    function void error_event(longint cycle, int index);
+      error_value[index] = 1;
+      error_unsettled[index] = 0;
+      error_event_cycle[index] = cycle;
+      error_history.set(cycle, error_word());
+    endfunction
+
+    // An event from ERROR_DELAY cycles before the write's setup phase on may land before or after its clear
+    function void error_clear(longint cycle, bit [2:0] mask);
+      for (int i = 0; i < 3; i++)
+        if (mask[i]) begin
+          error_value[i] = 0;
+          error_unsettled[i] = error_event_cycle[i] >= pending_cycle - ERROR_DELAY;
+        end
+      error_history.set(cycle, error_word());
+    endfunction
+
+    // Take the bits that a clear left open from a read
+    function void adopt_error(longint cycle, bit [31:0] value);
+      error_value = (error_value & ~error_unsettled) | (value[2:0] & error_unsettled);
+      error_unsettled = 0;
+      error_history.set(cycle, error_word());
+    endfunction
+
     function void free_set(int s, longint cycle);
       sets[s].state = SET_FREE;
       sets[s].clear();
@@ -386,6 +443,7 @@
     function void occasion_start(longint cycle, int tag);
       int previous = read_valid ? read_set : -1;
       int found = -1;
+      bit unread = 0;
       occasion_record_t record;
       prach_tag = tag;
       tag_known = 1;
@@ -397,17 +455,23 @@
           if (cycle - sets[s].last_cycle < READY_GAP)
             bench_fail($sformatf("occasion start at cycle %0d is %0d cycles after a PUSCH TLAST",
                                  cycle, cycle - sets[s].last_cycle));
-          if (d == 0) begin
-            if (found >= 0)
-              bench_fail("two ready sets carry the tag of one occasion");
+          if (d == 0 && found >= 0) begin
+            int later = (sets[s].last_cycle > sets[found].last_cycle) ? s : found;
+            found = (later == found) ? s : found;
+            free_set(later, cycle);
+            unread = 1;
+          end else if (d == 0) begin
             found = s;
           end else if (d != 1) begin
             free_set(s, cycle);
+            unread = 1;
           end
         end
       end
       if (previous >= 0)
         free_set(previous, cycle);
+      if (unread)
+        error_event(cycle, ERROR_SET_UNREAD);
       record.cycle = cycle;
       record.tag = tag;
       record.cancelled = found >= 0;
@@ -468,7 +532,7 @@
       result.last = last;
       result.accept_cycle = cycle;
       if (bin >= BIN_COUNT)
-        error_history.set(cycle, 1);
+        error_event(cycle, ERROR_BIN_RANGE);
       if (prach_taken && prach_previous_last)
         occasion_start(cycle, tag);
       if (prach_taken && read_valid && edge_bin) begin
@@ -541,6 +605,8 @@
             sets[chosen].base = base;
             pusch_fill_set = chosen;
           end
+        end else begin
+          error_event(cycle, ERROR_PUSCH_LATE);
         end
       end
       if (pusch_fill_set >= 0) begin
@@ -627,8 +693,8 @@
         return;
       if (a == ADDR_CONTROL)
         enable = data[0];
-      else if (a == ADDR_ERROR && data[0])
-        error_history.set(cycle, 0);
+      else if (a == ADDR_ERROR && data[2:0] != 0)
+        error_clear(cycle, data[2:0]);
       else if (a == ADDR_BYPASS_COUNT) begin
         bypass_count = 0;
         bypass_history.set(cycle, 0);
@@ -679,8 +745,10 @@
         return value[31:6] == 0 && value[3:2] == 0 && status_history.allows(int'(value), from_cycle, end_cycle);
       end
       if (a == ADDR_ERROR) begin
-        expected = $sformatf("%0h", error_history.current());
-        return value[31:1] == 0 && error_history.allows(int'(value), from_cycle, end_cycle);
+        expected = $sformatf("%0h", error_value);
+        if (error_unsettled != 0)
+          expected = $sformatf("%0h with bits %0h either way", error_value, error_unsettled);
+        return value[31:3] == 0 && error_history.allows_masked(int'(value), from_cycle, end_cycle);
       end
       if (a == ADDR_BYPASS_COUNT) begin
         expected = $sformatf("%0d", bypass_count);
--- a/tb/leakage_canceller_tb.sv
+++ b/tb/leakage_canceller_tb.sv
@@ -5,6 +5,8 @@
   import leakage_canceller_model::*;
 
   localparam int MAX_FAILURES = 20;
+  localparam int RACE_FIRST = 10;
+  localparam int RACE_LAST = 150;
 
   typedef struct {
     bit [31:0] data;
@@ -831,6 +833,25 @@
     read_expect(ADDR_ERROR);
   endtask
 
+  // Read ERROR once every event has settled, and hold bits 2:1 to the outcome of the interface
+  task automatic expect_error(string label, bit late, bit unread);
+    bit [31:0] value;
+    wait_cycles(80);
+    read_checked(ADDR_ERROR, value);
+    $display("[%s] %s: ERROR %08h", test_name, label, value);
+    if (value[31:3] != 0 || value[ERROR_PUSCH_LATE] != late || value[ERROR_SET_UNREAD] != unread)
+      fail($sformatf("%s: ERROR reads %08h, expected PUSCH_LATE %0b and SET_UNREAD %0b", label, value, late, unread));
+  endtask
+
+  task automatic clear_sequencing_errors();
+    write_checked(ADDR_ERROR, 32'h6);
+  endtask
+
+  // Queue a PUSCH occasion of one beat
+  task automatic queue_single_beat(int tag);
+    stim.queue_pusch(tag, 1, 1, -1, -1, 0, -1, 0);
+  endtask
+
   task automatic start_run();
     power_up();
     $display("[%s] reset released at cycle %0d, checking reset values", test_name, cycle);
@@ -881,6 +902,7 @@
     check_counters();
 
     // PUSCH k+1 ends 100 cycles after PRACH k+1 starts, then six in time
+    clear_sequencing_errors();
     k = next_tag;
     s[0] = stim.queue_prach(k, 300, 50, 16);
     s[1] = stim.queue_prach(k + 1, 300, 50, 16);
@@ -894,8 +916,10 @@
     wait_prach_idle();
     expect_outcomes("late PUSCH set", s[0] - 1, 1, 7);
     check_counters();
+    expect_error("late PUSCH set", 0, 1);
 
     // PUSCH k+1 twice
+    clear_sequencing_errors();
     k = next_tag & 3;
     s[0] = stim.queue_prach(k, 300, 50, 16);
     stim.queue_pusch(k + 1, 8, 12, -1, s[0], 0, -1, 0);
@@ -905,8 +929,10 @@
     wait_prach_idle();
     expect_outcomes("duplicated PUSCH set", s[0] - 1, 0, 5);
     check_counters();
+    expect_error("duplicated PUSCH set", 1, 0);
 
     // PRACH occasion k+1 missing
+    clear_sequencing_errors();
     k = next_tag & 3;
     s[0] = stim.queue_prach(k, 300, 50, 16);
     stim.queue_pusch(k + 1, 8, 12, -1, s[0], 0, -1, 0);
@@ -918,8 +944,10 @@
     wait_prach_idle();
     expect_outcomes("missing PRACH occasion", s[0] - 1, 1, 4);
     check_counters();
+    expect_error("missing PRACH occasion", 1, 1);
 
     // PUSCH set k+1 ready only after PRACH k+2 starts, run to k+6
+    clear_sequencing_errors();
     k = next_tag & 3;
     s[0] = stim.queue_prach(k, 300, 50, 16);
     s[1] = stim.queue_prach(k + 1, 300, 50, 16);
@@ -932,8 +960,10 @@
     wait_prach_idle();
     expect_outcomes("tag distance two", s[0] - 1, 2, 5);
     check_counters();
+    expect_error("tag distance two", 1, 1);
 
     // BASE change while a set is ready
+    clear_sequencing_errors();
     k = next_tag & 3;
     s[0] = stim.queue_prach(k, 400, 50, 16);
     stim.queue_pusch(k + 1, 8, 12, -1, s[0], 0, -1, 0);
@@ -946,12 +976,100 @@
     queue_in_time(4, 300, 50, 16, 8, 12);
     wait_prach_idle();
     expect_outcomes("BASE change", first, 0, 5);
+    expect_error("BASE change", 0, 0);
 
     // Counters clear on write
     check_counters();
     write_checked(ADDR_BYPASS_COUNT, 32'h0000_1234);
     write_checked(ADDR_CANCEL_COUNT, 32'hFFFF_FFFF);
     check_counters();
+
+    sequencing_rows();
+  endtask
+
+  // Every row of the two sequencing tables, short occasions on eight antennas
+  task automatic sequencing_rows();
+    int p;
+    int first;
+    wait_drained();
+    p = model.prach_tag;
+    first = model.occasions.size();
+
+    // Start with a read set and the other set free
+    void'(stim.queue_prach(p + 1, 60, 50, 8));
+    wait_prach_idle();
+    p = (p + 1) & 3;
+    clear_sequencing_errors();
+    expect_error("rows, start", 0, 0);
+
+    // First PUSCH beat with d = 0, then d = 3, each late
+    queue_single_beat(p);
+    wait_pusch_idle();
+    expect_error("first PUSCH beat with d = 0", 1, 0);
+    write_checked(ADDR_ERROR, 32'h2);
+    expect_error("PUSCH_LATE written with one", 0, 0);
+    queue_single_beat(p + 3);
+    wait_pusch_idle();
+    expect_error("first PUSCH beat with d = 3", 1, 0);
+    write_checked(ADDR_ERROR, 32'h2);
+    expect_error("PUSCH_LATE written with one", 0, 0);
+
+    // First beat with d = 1 fills the free set
+    stim.queue_pusch(p + 1, 8, 12, -1, -1, 0, -1, 0);
+    wait_pusch_idle();
+    expect_error("first PUSCH beat with d = 1", 0, 0);
+
+    // First beat with d = 2 waits for the start that reads the set of d = 0 and frees the old read set
+    stim.queue_pusch(p + 2, 8, 12, -1, -1, 0, -1, 0);
+    wait_cycles(200);
+    void'(stim.queue_prach(p + 1, 60, 50, 8));
+    wait_prach_idle();
+    wait_pusch_idle();
+    p = (p + 1) & 3;
+    expect_error("first PUSCH beat with d = 2, ready set with d = 0", 0, 0);
+
+    // A ready set with d = 1 is kept through a repeated tag, then read
+    void'(stim.queue_prach(p, 60, 50, 8));
+    void'(stim.queue_prach(p + 1, 60, 50, 8));
+    wait_prach_idle();
+    p = (p + 1) & 3;
+    expect_error("ready set with d = 1", 0, 0);
+
+    // A ready set with d = 3 is freed unread
+    stim.queue_pusch(p + 1, 8, 12, -1, -1, 0, -1, 0);
+    wait_pusch_idle();
+    void'(stim.queue_prach(p + 2, 60, 50, 8));
+    wait_prach_idle();
+    p = (p + 2) & 3;
+    expect_error("ready set with d = 3", 0, 1);
+    write_checked(ADDR_ERROR, 32'h4);
+    expect_error("SET_UNREAD written with one", 0, 0);
+
+    // A ready set with d = 2 is freed unread
+    stim.queue_pusch(p + 1, 8, 12, -1, -1, 0, -1, 0);
+    wait_pusch_idle();
+    void'(stim.queue_prach(p + 3, 60, 50, 8));
+    wait_prach_idle();
+    p = (p + 3) & 3;
+    expect_error("ready set with d = 2", 0, 1);
+    write_checked(ADDR_ERROR, 32'h4);
+    expect_error("SET_UNREAD written with one", 0, 0);
+
+    // Two ready sets with d = 0: the first one ready is read, and the other is freed unread
+    stim.queue_pusch(p + 1, 8, 12, -1, -1, 0, -1, 0);
+    stim.queue_pusch(p + 1, 8, 12, -1, -1, 0, -1, 0);
+    wait_pusch_idle();
+    void'(stim.queue_prach(p + 1, 200, 50, 8));
+    wait_prach_idle();
+    p = (p + 1) & 3;
+    expect_error("two ready sets with d = 0", 0, 1);
+    expect_outcomes("sequencing rows", first, 3, 4);
+    check_counters();
+    clear_sequencing_errors();
+    next_tag = (p + 1) & 3;
+    queue_in_time(2, 100, 50, 8, 8, 12);
+    wait_prach_idle();
+    expect_error("rows, in time after", 0, 0);
   endtask
 
   // One reset scenario in which PUSCH k+1 is cut at RE 900 of 2048
@@ -974,6 +1092,7 @@
     write_after_reset(ADDR_CONTROL, 1);
     wait_prach_idle();
     expect_outcomes(label, s[1] - 1, 1, 1);
+    expect_error(label, 0, 0);
   endtask
 
   // A read in the first pclk cycle after rst_n rises gives PSLVERR or the reset value
@@ -1036,6 +1155,7 @@
     write_after_reset(ADDR_CONTROL, 1);
     wait_prach_idle();
     expect_outcomes("reset with PUSCH two ahead", s[1] - 1, 2, 1);
+    expect_error("reset with PUSCH two ahead", 0, 0);
 
     // Both resets together at their minimum length in mid-traffic
     k = next_tag & 3;
@@ -1059,13 +1179,33 @@
     write_after_reset(ADDR_CONTROL, 1);
     wait_prach_idle();
     expect_outcomes("both resets", s[1] - 1, 1, 1);
+    expect_error("both resets", 0, 0);
 
     short_occasions_after_reset();
     queue_in_time(2, 300, 50, 16, 8, 12);
     wait_drained();
+    errors_through_resets();
     check_all_registers();
   endtask
 
+  // All three ERROR bits through presetn alone, then through rst_n
+  task automatic errors_through_resets();
+    int p = model.prach_tag;
+    queue_single_beat(p);
+    wait_pusch_idle();
+    stim.push_prach(stim.raw_bin(1000), p + 2, 0, 1000, 1, 1);
+    stim.planned_starts++;
+    wait_prach_idle();
+    expect_error("late beat, unread set and bin 1000", 1, 1);
+    bridge_reset_pulse(4);
+    $display("[%s] presetn alone with ERROR set at cycle %0d", test_name, cycle);
+    expect_error("after presetn alone", 1, 1);
+    core_reset_pulse(64);
+    $display("[%s] rst_n with ERROR set at cycle %0d", test_name, cycle);
+    wait_cycles(100);
+    expect_error("after rst_n", 0, 0);
+  endtask
+
   // Short occasions after a core reset
   // PUSCH k+2 must claim the second set as soon as PRACH k+1 starts, long before the first set is released.
   task automatic short_occasions_after_reset();
@@ -1321,6 +1461,8 @@
     write_checked(ADDR_BYPASS_COUNT, 0);
     check_counters();
 
+    sequencing_errors_apb();
+
     // Handshake around one-sided and joint resets
     for (int parity = 0; parity < 2; parity++) begin
       for (int offset = -2; offset <= 10; offset++)
@@ -1337,6 +1479,108 @@
     check_all_registers();
   endtask
 
+  // Sequencing bits: set, cleared one at a time, bits 31:3, and events against the clearing write
+  task automatic sequencing_errors_apb();
+    int p = model.prach_tag;
+    int start;
+    queue_single_beat(p);
+    wait_pusch_idle();
+    void'(stim.queue_prach(p + 2, 1, 0, 16));
+    wait_prach_idle();
+    expect_error("late beat and unread set", 1, 1);
+    write_checked(ADDR_ERROR, 32'hFFFF_FFF8);
+    expect_error("ERROR written with bits 31:3", 1, 1);
+    write_checked(ADDR_ERROR, 32'h0);
+    expect_error("ERROR written with 0", 1, 1);
+    write_checked(ADDR_ERROR, 32'h2);
+    expect_error("ERROR written with 2", 0, 1);
+    write_checked(ADDR_ERROR, 32'h4);
+    expect_error("ERROR written with 4", 0, 0);
+    start = cycle;
+    error_clear_race(ERROR_PUSCH_LATE);
+    error_clear_race(ERROR_SET_UNREAD);
+    $display("[%s] clear races done in %0d cycles", test_name, cycle - start);
+  endtask
+
+  // Move the event one clk cycle a trial across a write of one to its own bit
+  task automatic error_clear_race(int index);
+    string name = index == ERROR_PUSCH_LATE ? "PUSCH_LATE" : "SET_UNREAD";
+    int trials = 0;
+    int kept = 0;
+    int cleared = 0;
+    int later = 0;
+    int kept_first = 1000000;
+    int cleared_last = -1000000;
+    for (int delay = RACE_FIRST; delay <= RACE_LAST; delay++) begin
+      int p = model.prach_tag;
+      int starts = model.prach_start_count;
+      longint decision = 0;
+      longint setup = 0;
+      longint finish = 0;
+      int offset;
+      bit [31:0] value;
+
+      // Fill a set that the next occasion start finds at d = 3
+      if (index == ERROR_SET_UNREAD) begin
+        queue_single_beat(p + 1);
+        wait_pusch_idle();
+        wait_cycles(100);
+      end
+
+      @(posedge pclk);
+      fork
+        begin
+          repeat (2) @(posedge pclk);
+          write_checked(ADDR_ERROR, 32'(1) << index);
+          setup = apb_setup_cycle;
+          finish = apb_end_cycle;
+        end
+        begin
+          wait_cycles(delay);
+          if (index == ERROR_PUSCH_LATE) begin
+            queue_single_beat(p);
+            wait_pusch_idle();
+            decision = last_pusch_first_cycle;
+          end else begin
+            void'(stim.queue_prach(p + 2, 1, 0, 16));
+            wait_start(starts + 1);
+            decision = last_start_cycle;
+          end
+        end
+      join
+      wait_cycles(80);
+      read_checked(ADDR_ERROR, value);
+      model.adopt_error(cycle, value);
+
+      // Judge the outcome against the clearing write
+      offset = int'(decision - setup);
+      trials++;
+      if (decision > finish && !value[index])
+        fail($sformatf("%s event at cycle %0d, after the clearing write ended at cycle %0d, is lost",
+                       name, decision, finish));
+      if (decision < setup - ERROR_DELAY && value[index])
+        fail($sformatf("%s event at cycle %0d, %0d cycles before the setup phase of the clearing write, was not cleared",
+                       name, decision, setup - decision));
+      if (decision > finish)
+        later++;
+      if (value[index]) begin
+        if (decision <= finish)
+          kept++;
+        if (offset < kept_first)
+          kept_first = offset;
+      end else begin
+        if (decision >= setup - ERROR_DELAY)
+          cleared++;
+        if (offset > cleared_last)
+          cleared_last = offset;
+      end
+    end
+    $display("[%s] %s against its clearing write: %0d trials, cleared up to %0d and kept from %0d cycles after the setup phase, %0d kept and %0d cleared within the write, %0d after it",
+             test_name, name, trials, cleared_last, kept_first, kept, cleared, later);
+    if (kept == 0 || cleared == 0 || later == 0)
+      fail($sformatf("%s: the events did not fall on both sides of the clear within the write and after it", name));
+  endtask
+
   // Kernel rewrites in random entry order while edge bins flow
   task automatic test_kernel();
     bit [31:0] entries [8];
