Hand mutant of eco/clear_error/rtl.patch (deliberate test bug): the clear input of the write-back unit tied low.

diff -ruN a/rtl/tarifa_rf.sv b/rtl/tarifa_rf.sv
--- a/rtl/tarifa_rf.sv
+++ b/rtl/tarifa_rf.sv
@@ -174,7 +174,7 @@
     .wb_valid       (wb_valid),
     .wb_data        (wb_data),
     .wb_error       (wb_error),
-    .clear_error    (clear_error),
+    .clear_error    (1'b0),
     .pending        (pending),
     .release_beat   (release_beat),
     .beat_seven     (beat_seven),
