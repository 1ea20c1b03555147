diff -ruN a/rtl/sky130/sram_512x32.sv b/rtl/sky130/sram_512x32.sv
--- a/rtl/sky130/sram_512x32.sv
+++ b/rtl/sky130/sram_512x32.sv
@@ -42,17 +42,32 @@
     end
   end
 
+  // Port 0's clock runs only in the cycles in which the macro samples an
+  // active csb0: the gate's enable is the registered request, so the gated
+  // clock rises at the edge after the request is registered and falls to
+  // drive read data. The wrapper has no scan enable; its test enable is
+  // tied low here and joined to the scan enable in the layout, as for every
+  // other gate.
+  logic gated_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (req_q),
+    .test_enable (1'b0),
+    .gated_clk   (gated_clk)
+  );
+
   // Port 1 is never used: the owning stage has the whole macro. Its clock
-  // still runs, so that no macro register is left unclocked in timing.
+  // is held low, with its chip select inactive and its address tied.
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
+    .clk0   (gated_clk),
     .csb0   (~req_q),
     .web0   (~we_q),
     .wmask0 (wmask_q),
     .addr0  (addr_q),
     .din0   (wdata_q),
     .dout0  (dout),
-    .clk1   (clk),
+    .clk1   (1'b0),
     .csb1   (1'b1),
     .addr1  (9'd0),
     .dout1  ()
