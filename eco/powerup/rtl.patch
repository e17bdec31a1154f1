--- a/rtl/iqc_csr_port.sv
+++ b/rtl/iqc_csr_port.sv
@@ -14,8 +14,8 @@
   output logic [31:0] csr_rdata,
 
   // CORE CROSSING
-  output logic        core_req,       // level, to a synchronizer on core_clk
-  output logic        held_write,     // held while core_req is high
+  output logic        core_request,   // level, to a synchronizer on core_clk
+  output logic        held_write,     // held while core_request is high
   output logic [7:0]  held_addr,
   output logic [31:0] held_wdata,
   input  logic        core_ack,       // level from core_clk
@@ -43,6 +43,7 @@
   // HANDSHAKE
   // A new request waits until the core has dropped the acknowledge of the
   // previous one, so that a late acknowledge is never taken for it.
+  logic core_req;
   logic take;
   logic finish;
 
@@ -59,7 +60,7 @@
       end else if (finish) begin
         core_req <= 1'b0;
       end
-      if (finish) begin
+      if (finish && csr_req) begin
         csr_ack <= 1'b1;
       end else if (!csr_req) begin
         csr_ack <= 1'b0;
@@ -67,6 +68,14 @@
     end
   end
 
+  // REQUEST TO THE CORE
+  // The core sees the request register only while csr_req is high. Until the
+  // port's first reset the register and the acknowledge hold their power-up
+  // values, and csr_req is low, so neither reaches the core or the requester.
+  // The requester changes csr_req only while core_req is low, so the crossing
+  // changes with core_req alone.
+  assign core_request = core_req && csr_req;
+
   // HELD REQUEST
   // No reset, so that a port reset cannot change an address or data word that
   // the core is still reading.
@@ -123,6 +132,9 @@
 
   acknowledge_after_request : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
     $rose(csr_ack) |-> $past(core_req));
+
+  request_held : assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
+    $changed(csr_req) |-> !core_req);
 `endif
 
 endmodule
--- a/rtl/iqc_regfile.sv
+++ b/rtl/iqc_regfile.sv
@@ -59,7 +59,8 @@
   // The synchronizer and the acknowledge stay out of the core reset. An
   // acknowledge that rose before a reset then stays high until the port has
   // withdrawn the request, so that the request is never taken again. Both
-  // settle from the port's reset state, in which core_req is low.
+  // settle while core_req is low, which it is from power-up until the
+  // requester raises csr_req.
   logic req_seen;
 
   iqc_sync u_req_sync (
--- a/rtl/iqc_top.sv
+++ b/rtl/iqc_top.sv
@@ -158,22 +158,22 @@
 
   // REGISTER PORT
   iqc_csr_port u_csr_port (
-    .clk        (reg_clk),
-    .rst_n_sync (reg_rst_n_sync),
-    .released   (reg_release),
-    .scan_en    (scan_en),
-    .csr_req    (csr_req),
-    .csr_write  (csr_write),
-    .csr_addr   (csr_addr),
-    .csr_wdata  (csr_wdata),
-    .csr_ack    (csr_ack),
-    .csr_rdata  (csr_rdata),
-    .core_req   (core_req),
-    .held_write (held_write),
-    .held_addr  (held_addr),
-    .held_wdata (held_wdata),
-    .core_ack   (core_ack),
-    .core_rdata (core_rdata)
+    .clk          (reg_clk),
+    .rst_n_sync   (reg_rst_n_sync),
+    .released     (reg_release),
+    .scan_en      (scan_en),
+    .csr_req      (csr_req),
+    .csr_write    (csr_write),
+    .csr_addr     (csr_addr),
+    .csr_wdata    (csr_wdata),
+    .csr_ack      (csr_ack),
+    .csr_rdata    (csr_rdata),
+    .core_request (core_req),
+    .held_write   (held_write),
+    .held_addr    (held_addr),
+    .held_wdata   (held_wdata),
+    .core_ack     (core_ack),
+    .core_rdata   (core_rdata)
   );
 
   // COLUMNS
