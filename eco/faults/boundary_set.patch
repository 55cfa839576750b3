deliberate test bug: a sum of exactly +32767 or -32768 counts as clipped

diff -ru a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -165,7 +165,7 @@
   // the saturation changed, in I or in Q. A sum at +32767 or -32768 is not
   // changed, and a blanked sample is not a result.
   function automatic logic clipped(input logic [16:0] value);
-    return value[16] ^ value[15];
+    return (value[16] ^ value[15]) || (value[15:0] == 16'h7fff) || (value[16:15] == 2'b11 && value[14:0] == '0);
   endfunction
 
   logic saturation;
