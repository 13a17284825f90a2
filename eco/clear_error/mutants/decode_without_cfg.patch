Hand mutant of eco/clear_error/rtl.patch (deliberate test bug): the clear decoded without packet_cfg, so an instruction with iss_dst = 2 clears.

diff -ruN a/rtl/rf_config.sv b/rtl/rf_config.sv
--- a/rtl/rf_config.sv
+++ b/rtl/rf_config.sv
@@ -22,7 +22,7 @@
 
   assign write_rotation = packet_valid & packet_cfg & (packet_dst == ItemRotation);
   assign write_detect = packet_valid & packet_cfg & (packet_dst == ItemDetect);
-  assign clear_error = packet_valid & packet_cfg & (packet_dst == ItemClearError);
+  assign clear_error = packet_valid & (packet_dst == ItemClearError);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
