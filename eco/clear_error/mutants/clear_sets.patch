Hand mutant of eco/clear_error/rtl.patch (deliberate test bug): the clear branch loads 1 instead of 0.

diff -ruN a/rtl/rf_writeback.sv b/rtl/rf_writeback.sv
--- a/rtl/rf_writeback.sv
+++ b/rtl/rf_writeback.sv
@@ -99,7 +99,7 @@
       if (drop_q) begin
         wb_error <= 1'b1;
       end else if (clear_error) begin
-        wb_error <= 1'b0;
+        wb_error <= 1'b1;
       end
     end
   end
