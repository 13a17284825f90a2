Hand mutant of eco/clear_error/rtl.patch (deliberate test bug): the clear left unconnected at the configuration unit.

diff -ruN a/rtl/tarifa_rf.sv b/rtl/tarifa_rf.sv
--- a/rtl/tarifa_rf.sv
+++ b/rtl/tarifa_rf.sv
@@ -122,7 +122,7 @@
     .packet_value (packet_mask[2:0]),
     .rotation     (packet_rotation),
     .detect       (packet_detect),
-    .clear_error  (clear_error)
+    .clear_error  ()
   );
 
   // WRITE-BACK
