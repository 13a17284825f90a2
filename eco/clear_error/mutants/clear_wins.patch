Hand mutant of eco/clear_error/rtl.patch (deliberate test bug): the clear wins over a set in the same cycle.

diff -ruN a/rtl/rf_writeback.sv b/rtl/rf_writeback.sv
--- a/rtl/rf_writeback.sv
+++ b/rtl/rf_writeback.sv
@@ -96,10 +96,10 @@
         bank_wb_valid[bank] <= take_q & (head_dst[2:0] == bank[2:0]);
       end
       // A dropped beat in the clear's cycle is kept.
-      if (drop_q) begin
-        wb_error <= 1'b1;
-      end else if (clear_error) begin
+      if (clear_error) begin
         wb_error <= 1'b0;
+      end else if (drop_q) begin
+        wb_error <= 1'b1;
       end
     end
   end
