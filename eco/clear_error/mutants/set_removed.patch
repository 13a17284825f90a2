Hand mutant of eco/clear_error/rtl.patch (deliberate test bug): the set by a dropped beat removed.

diff -ruN a/rtl/rf_writeback.sv b/rtl/rf_writeback.sv
--- a/rtl/rf_writeback.sv
+++ b/rtl/rf_writeback.sv
@@ -96,7 +96,7 @@
         bank_wb_valid[bank] <= take_q & (head_dst[2:0] == bank[2:0]);
       end
       // A dropped beat in the clear's cycle is kept.
-      if (drop_q) begin
+      if (1'b0) begin
         wb_error <= 1'b1;
       end else if (clear_error) begin
         wb_error <= 1'b0;
