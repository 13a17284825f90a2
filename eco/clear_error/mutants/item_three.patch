Hand mutant of eco/clear_error/rtl.patch (deliberate test bug): configuration item 2 decoded as item 3.

diff -ruN a/rtl/rf_config.sv b/rtl/rf_config.sv
--- a/rtl/rf_config.sv
+++ b/rtl/rf_config.sv
@@ -14,7 +14,7 @@
 
   localparam logic [4:0] ItemRotation = 5'd0;
   localparam logic [4:0] ItemDetect = 5'd1;
-  localparam logic [4:0] ItemClearError = 5'd2;
+  localparam logic [4:0] ItemClearError = 5'd3;
 
   logic [15:0][2:0] warp_rotation;
   logic             write_rotation;
