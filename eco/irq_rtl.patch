diff -ruN a/rtl/vdec_regs.sv b/rtl/vdec_regs.sv
--- a/rtl/vdec_regs.sv
+++ b/rtl/vdec_regs.sv
@@ -317,18 +317,28 @@
   logic             snapshot_ack;
   logic             snapshot_copied;
   logic [2:0]       count_changed;
+  logic             counts_valid;
+  logic             counts_load;
 
   // A core reset clears the hold bank under a request still crossing, so no
   // copy is made while the core is seen in reset.
   assign snapshot_copy = snapshot_request_fabric & !snapshot_ack & core_running;
 
+  // The first copy after either reset is compared with cleared or older
+  // counts, so it loads the status registers but sets no event bit.
+  // counts_valid holds through a mux on the ungated clock, the form that the
+  // spare cells of release 1.4 build.
+  assign counts_load = snapshot_copy | !core_running;
+
   always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
     if (!fabric_rst_n) begin
       snapshot_ack    <= 1'b0;
       snapshot_copied <= 1'b0;
+      counts_valid    <= 1'b0;
     end else begin
       snapshot_ack    <= snapshot_request_fabric;
-      snapshot_copied <= snapshot_copy;
+      snapshot_copied <= snapshot_copy & counts_valid;
+      counts_valid    <= counts_load ? core_running : counts_valid;
     end
   end
 
