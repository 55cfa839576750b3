deliberate test bug: CAPTURE_DONE set in every cycle of a running capture, not only when its output record is complete

--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -103,7 +103,7 @@
       // done rises one cycle before busy falls, so no status sample sees neither
       if (capture_request) begin
         done <= 1'b0;
-      end else if (running && elapsed == 10'(LAST)) begin
+      end else if (running || elapsed == 10'(LAST)) begin
         done <= 1'b1;
       end
     end
