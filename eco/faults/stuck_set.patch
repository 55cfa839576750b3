deliberate test bug: STATUS.SATURATED reads 1 whatever happens

diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -178,7 +178,7 @@
 
   // The status synchronizers refill in two cycles after the aclk reset,
   // before the earliest execute state can read them.
-  assign status_value = {23'd0, saturated, correction, staged, datapath_reset, active_bank, rephased,
+  assign status_value = {23'd0, 1'b1, correction, staged, datapath_reset, active_bank, rephased,
                          capture_done, capture_pending, swap_pending};
 
   // ==========================================================================
