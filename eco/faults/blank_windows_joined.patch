deliberate test bug: the blank window of release 1.2, which carries a running blank into a reloaded count

--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -37,9 +37,6 @@
   logic                   waiting_first_next;
   logic [COUNT_WIDTH-1:0] blank_count;
   logic [COUNT_WIDTH-1:0] blank_count_next;
-  logic [COUNT_WIDTH-1:0] running_count;
-  logic [COUNT_WIDTH-1:0] running_count_next;
-  logic                   in_window_next;
   logic                   blank;
   logic                   blank_next;
 
@@ -52,40 +49,23 @@
     end
   end
 
-  // An event reloads blank_count. The window that was running goes on in
-  // running_count with its own remaining count, so that two windows join
-  // where they overlap or touch and leave a gap where they do not. Events
-  // are at least 8 cycles apart, so the reloaded count has entered its window
-  // before the next event and ends after the window it replaces.
-  always_comb begin
-    running_count_next = '0;
-    if (blank_event) begin
-      if (blank_count != '0) begin
-        running_count_next = blank_count - 1'b1;
-      end
-    end else if (running_count != '0) begin
-      running_count_next = running_count - 1'b1;
-    end
-  end
-
   // A blank runs from the cycle the count enters the window until it reaches
-  // zero. The blank from rst_n lasts until the first window begins.
-  assign in_window_next     = (blank_count_next != '0) && (blank_count_next <= COUNT_WIDTH'(WINDOW_TOP));
-  assign waiting_first_next = waiting_first && !in_window_next;
-  assign blank_next         = waiting_first_next || in_window_next || (running_count_next != '0);
+  // zero, so a second sync inside the window extends it without a gap.
+  assign waiting_first_next = waiting_first && !blank_event;
+  assign blank_next = waiting_first_next
+                   || ((blank_count_next != '0) && (blank_count_next <= COUNT_WIDTH'(WINDOW_TOP)))
+                   || (blank && (blank_count_next != '0));
 
   always_ff @(posedge clk_f) begin
     if (!rst_n) begin
       blank_event   <= 1'b0;
       waiting_first <= 1'b1;
       blank_count   <= '0;
-      running_count <= '0;
       blank         <= 1'b1;
     end else begin
       blank_event   <= blank_start;
       waiting_first <= waiting_first_next;
       blank_count   <= blank_count_next;
-      running_count <= running_count_next;
       blank         <= blank_next;
     end
   end
