deliberate test bug: a write of 1 to STATUS bit 8 leaves SATURATED set

diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -466,7 +466,7 @@
       saturated <= 1'b1;
     end else if (state == STATE_WRITE_EXECUTE && !write_reject && word_address == ADDRESS_STATUS &&
                  write_data[8]) begin
-      saturated <= 1'b0;
+      saturated <= saturated;
     end
   end
 
