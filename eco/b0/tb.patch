--- a/tb/iqc_tb.sv
+++ b/tb/iqc_tb.sv
@@ -51,7 +51,7 @@
 
   // RUN SETTINGS
   string test_name = "workload";
-  string case_dir = "tests/cases";
+  string case_dir = "build/b0/tests/cases";
   int seed = 1;
   real period_ns = 0.8929;
   longint watchdog_cycles = 400000;
@@ -126,6 +126,18 @@
   logic [7:0] sticky_no_estimate = '0;
   logic sticky_error = 1'b0;
 
+  // PEAK FLAG MODEL
+  // STATUS[25] is set at edge k + 8 of an accepted LTF mark (k the edge that takes it) when the
+  // packet's peak results have a peak_any bit, and cleared by a STATUS read, the set winning. Each
+  // accepted mark queues its set, whose value stays unknown until the packet's record is read. A
+  // read that overlaps a set or a core reset may see either value. The flag is x while unknown.
+  localparam int PEAK_STROBE_EDGE = 8;
+  localparam longint FLAG_MARGIN = 2;
+  logic peak_flag = 1'b0;
+  longint flag_edge [$];
+  logic flag_set [$];
+  int core_resets = 0;
+
   // COEFFICIENT IN EFFECT
   // Each chain keeps the coefficients that could be in effect now and, during a change,
   // the ones that may replace them. Samples narrow both sets.
@@ -144,6 +156,10 @@
     model_mask = '0;
     sticky_no_estimate = '0;
     sticky_error = 1'b0;
+    peak_flag = 1'b0;
+    flag_edge = {};
+    flag_set = {};
+    core_resets++;
     for (int c = 0; c < CHAINS; c++) begin
       model_override[c] = '0;
       model_override_en[c] = 1'b0;
@@ -176,6 +192,51 @@
     return text;
   endfunction
 
+  function automatic void flag_commit(input longint at, input logic [95:0] peaks [CHAINS]);
+    logic any;
+    any = 1'b0;
+    for (int c = 0; c < CHAINS; c++) begin
+      any |= |peaks[c];
+    end
+    foreach (flag_edge[i]) begin
+      if (flag_edge[i] == at + PEAK_STROBE_EDGE) begin
+        flag_set[i] = any;
+      end
+    end
+  endfunction
+
+  // A STATUS read raised at core edge from and acknowledged at edge to.
+  function automatic void flag_read(input logic seen, input longint from, input longint to, input bit reset_inside);
+    logic during;
+    while (flag_edge.size() > 0 && flag_edge[0] < from - FLAG_MARGIN) begin
+      if (flag_set[0] !== 1'b0) begin
+        peak_flag = flag_set[0] === 1'b1 ? 1'b1 : 1'bx;
+      end
+      void'(flag_edge.pop_front());
+      void'(flag_set.pop_front());
+    end
+    during = 1'b0;
+    while (flag_edge.size() > 0 && flag_edge[0] <= to + FLAG_MARGIN) begin
+      during |= flag_set[0];
+      void'(flag_edge.pop_front());
+      void'(flag_set.pop_front());
+    end
+
+    if (reset_inside) begin
+      peak_flag = during === 1'b0 ? 1'b0 : 1'bx;
+    end else if (during === 1'b0) begin
+      if (peak_flag !== 1'bx && seen !== peak_flag) begin
+        fail($sformatf("STATUS peak flag read as %b, expected %b", seen, peak_flag));
+      end
+      peak_flag = 1'b0;
+    end else if (peak_flag === 1'b0 && during === 1'b1) begin
+      // The read saw the set only if the set came before its clear.
+      peak_flag = seen === 1'b1 ? 1'b0 : 1'b1;
+    end else begin
+      peak_flag = 1'bx;
+    end
+  endfunction
+
   function automatic void expect_coefficient(input int chain, input logic [31:0] next [$],
                                              input longint from, input longint by);
     if (coef_pending[chain]) begin
@@ -294,6 +355,8 @@
             seq_state = SEQ_LTF;
             seq_count = 0;
             post(EV_COMMIT, at, line);
+            flag_edge.push_back(at + PEAK_STROBE_EDGE);
+            flag_set.push_back(1'bx);
           end else begin
             seq_state = SEQ_IDLE;
             post(EV_ABORT, at, line);
@@ -606,13 +669,15 @@
 
   // REGISTER ACCESS
   task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
+    longint requested;
+    int resets;
+    requested = cycle;
+    resets = core_resets;
     csr_access(1'b0, addr, 32'h0, value);
     if (addr == ADDR_STATUS) begin
       sticky_no_estimate |= value[STATUS_NO_ESTIMATE +: 8];
       sticky_error |= value[STATUS_ERROR];
-      if (value[STATUS_RESERVED] !== 1'b0) begin
-        fail("STATUS bit 25 read as 1");
-      end
+      flag_read(value[STATUS_PEAK_SEEN], requested, csr_ack_cycle, resets != core_resets);
     end
   endtask
 
@@ -1049,7 +1114,7 @@
     sticky_error = 1'b0;
   endtask
 
-  task automatic check_maps(input string what);
+  task automatic check_maps(input string what, input bit read_status = 1'b1);
     logic [95:0] map;
     logic [31:0] value;
     for (int c = 0; c < CHAINS; c++) begin
@@ -1062,6 +1127,9 @@
     if (map !== model_mask) begin
       fail($sformatf("%s: mask %024h, expected %024h", what, map, model_mask));
     end
+    if (!read_status) begin
+      return;
+    end
     reg_read(ADDR_STATUS, value);
     if (value[STATUS_PEAK_ANY +: 8] !== peak_any_model()) begin
       fail($sformatf("%s: peak_any %02h in STATUS, expected %02h", what, value[STATUS_PEAK_ANY +: 8],
@@ -1120,7 +1188,7 @@
     end
   endtask
 
-  task automatic check_commit(input int record, input longint at, input int line);
+  task automatic check_commit(input int record, input longint at, input int line, input bit read_status = 1'b1);
     logic [95:0] old_mask;
     logic [95:0] old_peak;
     string what;
@@ -1133,6 +1201,7 @@
     for (int c = 0; c < CHAINS; c++) begin
       model_peak[c] = expect_peak(record, c);
     end
+    flag_commit(at, model_peak);
     model_mask = expect_mask(record);
     if (model_mask !== expect_vote(record, int'(model_control[7:4]))) begin
       fail($sformatf("%s: case mask %024h is not the vote %024h of its peak maps", what, model_mask,
@@ -1142,7 +1211,7 @@
     if (record == shadow_mask_record || record == shadow_peak_record) begin
       shadow_after(record, old_mask, old_peak);
     end
-    check_maps(what);
+    check_maps(what, read_status);
     check_error_clear(what);
   endtask
 
@@ -1705,7 +1774,8 @@
     if (kind != EV_COMMIT) begin
       fail($sformatf("jammed packet %0d was not accepted", jammed));
     end
-    check_commit(jammed, at, line);
+    // STATUS stays unread, so that only the core reset can clear the peak flag.
+    check_commit(jammed, at, line, 1'b0);
     core_reset_assert();
     repeat (6) @(posedge core_clk);
     core_reset_release();
@@ -2141,8 +2211,7 @@
   // A jammed packet commits its peak maps, then a false detect mark on a jammer alone runs the STF
   // transform and the detector and aborts at sample 1,536 for want of an LTF mark.
   // With k the edge that takes the LTF-marked sample, peak_update rises at k + 7 and the STATUS field
-  // loads at k + 8, the edge at which the bench samples the strobe high.
-  localparam int PEAK_STROBE_EDGE = 8;
+  // loads at k + 8, the edge at which the bench samples the strobe high (PEAK_STROBE_EDGE).
 
   task automatic run_peaks();
     logic [31:0] value;
@@ -2186,6 +2255,7 @@
     for (int c = 0; c < CHAINS; c++) begin
       model_peak[c] = expect_peak(jammed, c);
     end
+    flag_commit(at, model_peak);
     model_mask = expect_mask(jammed);
     wait_cycle(at + 40);
     if (probes) begin
@@ -2200,10 +2270,11 @@
       end
     end
 
-    // two STATUS reads with no packet between them
+    // two STATUS reads with no packet between them, the peak flag 1 then 0
     b0_reads = {};
-    status_expect({16'd0, peak_any_model(), 8'd0}, 32'h0000ff00, "first STATUS read after the jammed packet");
-    status_expect({16'd0, peak_any_model(), 8'd0}, 32'h0000ff00, "second STATUS read after the jammed packet");
+    status_expect({6'd0, 1'b1, 9'd0, peak_any_model(), 8'd0}, 32'h0200ff00,
+                  "first STATUS read after the jammed packet");
+    status_expect({16'd0, peak_any_model(), 8'd0}, 32'h0200ff00, "second STATUS read after the jammed packet");
     if (probes) begin
       if (b0_reads.size() != 2) begin
         fail($sformatf("%0d STATUS read strobes for two reads", b0_reads.size()));
@@ -2250,9 +2321,10 @@
       fail("no timing-mark error after the training without an LTF mark");
     end
     sticky_error = 1'b0;
-    if (value[STATUS_DONE +: 8] !== 8'h00 || value[STATUS_PEAK_ANY +: 8] !== peak_any_model()) begin
-      fail($sformatf("STATUS %08h after the aborted training, expected DONE 00 and peak_any %02h", value,
-                     peak_any_model()));
+    if (value[STATUS_DONE +: 8] !== 8'h00 || value[STATUS_PEAK_ANY +: 8] !== peak_any_model()
+        || value[STATUS_PEAK_SEEN] !== 1'b0) begin
+      fail($sformatf("STATUS %08h after the aborted training, expected DONE 00, peak_any %02h and no peak flag",
+                     value, peak_any_model()));
     end
     read_map(ADDR_MASK, map);
     if (map !== kept_mask) begin
@@ -2328,7 +2400,7 @@
       coef_switch[c] = 0;
     end
     if (!(test_name inside {"workload", "resets", "registers", "override", "jammer", "marks", "deepfade",
-                            "offset", "weak", "peaks", "access"})) begin
+                            "offset", "weak", "peaks", "access", "floor"})) begin
       fail($sformatf("no run named %s", test_name));
       finish_run();
     end
@@ -2384,7 +2456,7 @@
 
   initial begin
     wait (setup_done);
-    if (test_name inside {"marks", "deepfade", "offset", "weak"}) begin
+    if (test_name inside {"marks", "deepfade", "offset", "weak", "floor"}) begin
       void'($urandom(seed));
       run_plain_case(test_name);
       finish_run();
--- a/tb/iqc_tb_pkg.sv
+++ b/tb/iqc_tb_pkg.sv
@@ -28,7 +28,7 @@
   localparam int STATUS_PEAK_ANY = 8;
   localparam int STATUS_NO_ESTIMATE = 16;
   localparam int STATUS_ERROR = 24;
-  localparam int STATUS_RESERVED = 25;
+  localparam int STATUS_PEAK_SEEN = 25;
 
   // TONES(c) FIELDS
   localparam int TONES_GAIN_RANGE = 8;
