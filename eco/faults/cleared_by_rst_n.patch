deliberate test bug: rst_n clears SATURATED as well

diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -460,7 +460,7 @@
 
   // set wins over a write-one-to-clear in the same cycle
   always_ff @(posedge aclk) begin
-    if (!rst_a_n) begin
+    if (!rst_a_n || datapath_reset) begin
       saturated <= 1'b0;
     end else if (saturation_seen && !saturation_ack) begin
       saturated <= 1'b1;
