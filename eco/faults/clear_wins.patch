deliberate test bug: a write-one-to-clear wins over a setting in the same aclk cycle

diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -462,11 +462,11 @@
   always_ff @(posedge aclk) begin
     if (!rst_a_n) begin
       saturated <= 1'b0;
-    end else if (saturation_seen && !saturation_ack) begin
-      saturated <= 1'b1;
     end else if (state == STATE_WRITE_EXECUTE && !write_reject && word_address == ADDRESS_STATUS &&
                  write_data[8]) begin
       saturated <= 1'b0;
+    end else if (saturation_seen && !saturation_ack) begin
+      saturated <= 1'b1;
     end
   end
 
