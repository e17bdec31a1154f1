--- a/rtl/iqc_ratio_lane.sv
+++ b/rtl/iqc_ratio_lane.sv
@@ -505,8 +505,6 @@
   logic [5:0] scale_m;                // right shift of M plus 14
   logic [6:0] norm_early;
 
-  // Nothing reads norm_shift in this revision. It is kept through synthesis so
-  // that a metal fix can compare it with a floor.
   (* keep *)
   logic [6:0] norm_shift;             // leading zeros of |D|^2 of the tone in slot 2
   logic signed [21:0] scaled_m;
@@ -542,8 +540,16 @@
 
   assign accumulate_enable = !gain_mode && slot == 4'd2 && valid[2] && !special[2];
   assign count_enable = !gain_mode && slot == 4'd2 && valid[2] && !special[2];
-  assign accumulate = accumulate_enable;
-  assign count = count_enable;
+  // B0 leaves out of the mean each tone whose |D|^2 lies below the floor.
+  // norm_shift holds from six cycles before the tone is summed, so the test
+  // has two cycles to reach the sums.
+  localparam logic [6:0] NORM_FLOOR = 7'd16;
+
+  logic above_floor;
+
+  assign above_floor = norm_shift < NORM_FLOOR;
+  assign accumulate = accumulate_enable && above_floor;
+  assign count = count_enable && above_floor;
   assign special_valid = !gain_mode && slot == 4'd2 && valid[2] && special[2];
 
   assign busy = buffer_valid || gain_tone || gain_previous || (|valid);
@@ -558,6 +564,12 @@
     .reset_seen (reset_seen)
   );
 
+  logic [6:0] norm_held;
+
+  always_ff @(posedge clk) begin
+    norm_held <= norm_shift;
+  end
+
   always_ff @(posedge clk) begin
     if (reset_seen && rst === 1'b0 && clear === 1'b0) begin
       assert (!recip_load || power == '0 || power[35:32] != 4'd0)
@@ -566,6 +578,8 @@
         else $error("lane %0d: reciprocal not ready for its tone", LANE);
       assert (gain_mode || !load_done || !buffer_valid)
         else $error("lane %0d: tone written over a full buffer", LANE);
+      assert (!accumulate_enable || norm_shift == norm_held)
+        else $error("lane %0d: norm_shift changed in the cycle before its tone was summed", LANE);
     end
   end
 `endif
--- a/rtl/iqc_regfile.sv
+++ b/rtl/iqc_regfile.sv
@@ -231,6 +231,15 @@
     end
   end
 
+  // STICKY PEAK FLAG
+  // Set when a new peak result has a chain's peak_any, cleared by a STATUS
+  // read. The set wins over the clear.
+  logic peak_seen;
+
+  always_ff @(posedge clk) begin
+    peak_seen <= !rst && ((peak_update && |peak_any) || (peak_seen && !status_read_clear));
+  end
+
   // SHADOW
   // This shadow serves the mask, and each column has one for its own peak
   // maps. The tag is the group of the value whose word 0 was read last.
@@ -266,7 +275,7 @@
   logic [31:0] status_word;
   logic [31:0] read_word;
 
-  assign status_word = {7'd0, timing_error, no_estimate, peak_status, done};
+  assign status_word = {6'd0, peak_seen, timing_error, no_estimate, peak_status, done};
 
   always_comb begin
     case (addr)
