deliberate test bug: only the I half's saturation is marked

diff -ru a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -190,7 +190,7 @@
       saturation_pending <= 1'b0;
       saturation_request <= 1'b0;
     end else begin
-      saturation <= !blank && (clipped(total[0]) || clipped(total[1]));
+      saturation <= !blank && clipped(total[0]);
       if (!saturation_request && !saturation_ack_seen && (saturation || saturation_pending)) begin
         saturation_request <= 1'b1;
         saturation_pending <= 1'b0;
