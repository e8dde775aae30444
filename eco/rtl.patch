diff --git a/rtl/control_registers.v b/rtl/control_registers.v
index 7f9f3b5..db1b407 100644
--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -23,6 +23,8 @@ module control_registers (
   input              bin_range_error,
   input              occasion_bypassed,
   input              occasion_cancelled,
+  input              pusch_late,
+  input              set_unread,
   input        [5:0] status
 );
 
@@ -135,6 +137,8 @@ module control_registers (
   // Control and status
   reg        enable;
   reg        error_bin_range;
+  reg        error_pusch_late;
+  reg        error_set_unread;
   reg [15:0] bypass_count;
   reg [15:0] cancel_count;
 
@@ -153,6 +157,17 @@ module control_registers (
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
@@ -286,7 +301,7 @@ module control_registers (
     if (hit_status)
       read_value = {26'd0, status};
     if (hit_error)
-      read_value = {31'd0, error_bin_range};
+      read_value = {29'd0, error_set_unread, error_pusch_late, error_bin_range};
     if (hit_bypass_count)
       read_value = {16'd0, bypass_count};
     if (hit_cancel_count)
diff --git a/rtl/leakage_canceller.v b/rtl/leakage_canceller.v
index 891215e..c03d001 100644
--- a/rtl/leakage_canceller.v
+++ b/rtl/leakage_canceller.v
@@ -115,6 +115,7 @@ module leakage_canceller #(
   wire         write_done;
   wire [1:0]   clear_start;
   wire [1:0]   clear_done;
+  wire         set_unread;
 
   occasion_control u_occasion_control (
     .clk                (clk),
@@ -137,6 +138,7 @@ module leakage_canceller #(
     .read_base          (read_base),
     .occasion_bypassed  (occasion_bypassed),
     .occasion_cancelled (occasion_cancelled),
+    .set_unread         (set_unread),
     .status             (status)
   );
 
@@ -215,6 +217,8 @@ module leakage_canceller #(
     .bin_range_error      (bin_range_error),
     .occasion_bypassed    (occasion_bypassed),
     .occasion_cancelled   (occasion_cancelled),
+    .pusch_late           (pusch_drop),
+    .set_unread           (set_unread),
     .status               (status)
   );
 
diff --git a/rtl/occasion_control.v b/rtl/occasion_control.v
index c27e1d5..f6e22b5 100644
--- a/rtl/occasion_control.v
+++ b/rtl/occasion_control.v
@@ -21,6 +21,7 @@ module occasion_control (
   output reg [127:0] read_base,
   output reg         occasion_bypassed,
   output reg         occasion_cancelled,
+  output reg         set_unread,
   output       [5:0] status
 );
 
@@ -49,6 +50,7 @@ module occasion_control (
   wire [1:0] filling;
   wire [1:0] match;
   wire [1:0] keep;
+  wire [1:0] unread;
 
   generate
     for (s = 0; s < 2; s = s + 1) begin : set_match
@@ -61,9 +63,17 @@ module occasion_control (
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
@@ -239,6 +249,14 @@ module occasion_control (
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
