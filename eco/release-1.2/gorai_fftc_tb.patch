--- a/tb/gorai_fftc_tb.sv
+++ b/tb/gorai_fftc_tb.sv
@@ -224,6 +224,15 @@
     fail($sformatf("watchdog after %0.0f ns in %s", watchdog_ns, test_name));
   end
 
+  // Check the scan outputs, which read 0 whenever scan_mode is 0, from the
+  // first cycle of reset on
+  always @(posedge core_clk) begin
+    if (scan_mode === 1'b0 && scan_out !== '0) begin
+      fail($sformatf("scan_out[37:32] = %b, scan_out[31:0] = %h in core cycle %0d with scan_mode at 0",
+                     scan_out[37:32], scan_out[31:0], core_cycle));
+    end
+  end
+
   // Check the rail request while it must stay up
   bit rail_hold = 1'b0;
 
