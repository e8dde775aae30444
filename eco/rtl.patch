diff --git a/rtl/control_registers.v b/rtl/control_registers.v
--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -23,6 +23,8 @@
   input              bin_range_error,
   input              occasion_bypassed,
   input              occasion_cancelled,
+  input              pusch_late,
+  input              set_unread,
   input        [5:0] status
 );
 
@@ -135,6 +137,8 @@
   // Control and status
   reg        enable;
   reg        error_bin_range;
+  reg        error_pusch_late;
+  reg        error_set_unread;
   reg [15:0] bypass_count;
   reg [15:0] cancel_count;
 
@@ -153,6 +157,17 @@
       error_bin_range <= bin_range_error | (error_bin_range & ~(write_strobe & hit_error & access_data[0]));
   end
 
+  // The sequencing errors follow the same rule
+  always @(posedge clk) begin
+    if (core_reset) begin
+      error_pusch_late <= 1'b0;
+      error_set_unread <= 1'b0;
+    end else begin
+      error_pusch_late <= pusch_late | (error_pusch_late & ~(write_strobe & hit_error & access_data[1]));
+      error_set_unread <= set_unread | (error_set_unread & ~(write_strobe & hit_error & access_data[2]));
+    end
+  end
+
   // Occasion counters, saturating, cleared by a write
   wire clear_bypass = write_strobe & hit_bypass_count;
   wire clear_cancel = write_strobe & hit_cancel_count;
@@ -299,6 +314,9 @@
       read_value = {23'd0, kernel_command};
   end
 
+  // Read the sequencing errors beside the other fields
+  wire [31:0] error_read = {29'd0, error_set_unread & hit_error, error_pusch_late & hit_error, 1'b0};
+
   // Hold the response for the bridge, also through a core reset
   wire response_clock;
 
@@ -310,7 +328,7 @@
   );
 
   always @(posedge response_clock) begin
-    response_data <= execute ? (access_write ? 32'd0 : read_value) : response_data;
+    response_data <= execute ? (access_write ? 32'd0 : read_value | error_read) : response_data;
     response_error <= execute ? ~mapped : response_error;
   end
 
diff --git a/rtl/leakage_canceller.v b/rtl/leakage_canceller.v
--- a/rtl/leakage_canceller.v
+++ b/rtl/leakage_canceller.v
@@ -115,6 +115,7 @@
   wire         write_done;
   wire [1:0]   clear_start;
   wire [1:0]   clear_done;
+  wire         set_unread;
 
   occasion_control u_occasion_control (
     .clk                (clk),
@@ -137,6 +138,7 @@
     .read_base          (read_base),
     .occasion_bypassed  (occasion_bypassed),
     .occasion_cancelled (occasion_cancelled),
+    .set_unread         (set_unread),
     .status             (status)
   );
 
@@ -215,6 +217,8 @@
     .bin_range_error      (bin_range_error),
     .occasion_bypassed    (occasion_bypassed),
     .occasion_cancelled   (occasion_cancelled),
+    .pusch_late           (pusch_drop),
+    .set_unread           (set_unread),
     .status               (status)
   );
 
diff --git a/rtl/occasion_control.v b/rtl/occasion_control.v
--- a/rtl/occasion_control.v
+++ b/rtl/occasion_control.v
@@ -21,6 +21,7 @@
   output reg [127:0] read_base,
   output reg         occasion_bypassed,
   output reg         occasion_cancelled,
+  output reg         set_unread,
   output       [5:0] status
 );
 
@@ -49,6 +50,7 @@
   wire [1:0] filling;
   wire [1:0] match;
   wire [1:0] keep;
+  wire [1:0] unread;
 
   generate
     for (s = 0; s < 2; s = s + 1) begin : set_match
@@ -61,9 +63,17 @@
     end
   endgenerate
 
-  wire any_match = |match;
   wire choice = (match == 2'b11) ? elder : match[1];
 
+  // A ready set that an occasion start frees without reading it
+  generate
+    for (s = 0; s < 2; s = s + 1) begin : set_unread_match
+      assign unread[s] = ready[s] & ~keep[s] & ~(match[s] & (choice == s));
+    end
+  endgenerate
+
+  wire any_match = |match;
+
   // Decide on the first beat of a PUSCH occasion
   wire [1:0] request_distance = pusch_request_tag - prach_tag;
   wire decide = pusch_request & tag_known & ~prach_start & ~pusch_claim & ~pusch_drop;
@@ -239,6 +249,14 @@
     end
   end
 
+  // Report a ready set freed unread, for ERROR.SET_UNREAD
+  always @(posedge clk) begin
+    if (core_reset)
+      set_unread <= 1'b0;
+    else
+      set_unread <= prach_start & (|unread);
+  end
+
   assign status = {prach_tag, 2'b00, tag_known, read_valid};
 
 endmodule
