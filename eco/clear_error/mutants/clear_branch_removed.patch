Hand mutant of eco/clear_error/rtl.patch (deliberate test bug): the clear branch removed from the write-back unit.

diff -ruN a/rtl/rf_writeback.sv b/rtl/rf_writeback.sv
--- a/rtl/rf_writeback.sv
+++ b/rtl/rf_writeback.sv
@@ -98,8 +98,6 @@
       // A dropped beat in the clear's cycle is kept.
       if (drop_q) begin
         wb_error <= 1'b1;
-      end else if (clear_error) begin
-        wb_error <= 1'b0;
       end
     end
   end
