deliberate test bug: aresetn also clears the aclk side's synchronizer, so a request still high reads as a new saturation

diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -449,7 +449,7 @@
   // before or during the reset ends without setting the flag afterwards.
   sync_2ff u_sync_saturation (
     .clk   (aclk),
-    .rst_n (1'b1),
+    .rst_n (rst_a_n),
     .d     (saturation_request),
     .q     (saturation_seen)
   );
