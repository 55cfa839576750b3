deliberate test bug: a saturation that arrives during a running hand-over is not kept

diff -ru a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -198,7 +198,7 @@
         if (saturation_request && saturation_ack_seen) begin
           saturation_request <= 1'b0;
         end
-        saturation_pending <= saturation_pending || saturation;
+        saturation_pending <= saturation_pending;
       end
     end
   end
