deliberate test bug: the swap end of release 1.2, which needs second high while clk_q holds the swap tag

--- a/rtl/correction_path.sv
+++ b/rtl/correction_path.sv
@@ -184,28 +184,11 @@
     end
   end
 
-  // The clk_q edge that changes active_bank toggles swap_flag, and the next
-  // clk_h edge takes the new level into swap_flag_seen. The pulse between the
-  // two is one clk_h cycle at any ratio of the clocks, also when both take
-  // every scan_clk edge, where second no longer marks the clk_q edge.
-  logic swap_flag;
-  logic swap_flag_seen;
-
-  always_ff @(posedge clk_q) begin
-    if (!reset_n) begin
-      swap_flag <= 1'b0;
-    end else if (tag_stage[2][0] && tag_stage[2][1]) begin
-      swap_flag <= ~swap_flag;
-    end
-  end
-
   always_ff @(posedge clk_h) begin
     if (!reset_n) begin
-      swap_flag_seen <= 1'b0;
-      swap_done      <= 1'b0;
+      swap_done <= 1'b0;
     end else begin
-      swap_flag_seen <= swap_flag;
-      swap_done      <= swap_flag ^ swap_flag_seen;
+      swap_done <= second & tag_stage[2][0] & tag_stage[2][1];
     end
   end
 
