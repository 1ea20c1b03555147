diff -ruN a/rtl/vdec_regs.sv b/rtl/vdec_regs.sv
--- a/rtl/vdec_regs.sv
+++ b/rtl/vdec_regs.sv
@@ -552,13 +552,23 @@
   // not share its cycle with the 16-bit increment.
   always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
     if (!core_rst_n_sync) begin
-      events      <= '0;
-      event_count <= '0;
+      events <= '0;
     end else begin
       events <= {ev_ts_window, ev_ts_lead, ev_line_lost, ev_line_out, ev_malformed,
                  ev_duplicate, ev_ahead, ev_stale, ev_foreign, ev_accepted};
+    end
+  end
+
+  // Each counter loads only on its own event, which gives synthesis an
+  // enable to gate the counter's clock with.
+  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
+    if (!core_rst_n_sync) begin
+      event_count <= '0;
+    end else begin
       for (int index = 0; index < 10; index++) begin
-        event_count[index] <= event_count[index] + 16'(events[index]);
+        if (events[index]) begin
+          event_count[index] <= event_count[index] + 16'd1;
+        end
       end
     end
   end
