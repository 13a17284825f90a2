diff -ruN a/rtl/rf_config.sv b/rtl/rf_config.sv
--- a/rtl/rf_config.sv
+++ b/rtl/rf_config.sv
@@ -1,4 +1,4 @@
-// Warp rotations and the uniform detection enable, set by configuration packets.
+// Warp rotations, the uniform detection enable and the error clear, set by configuration packets.
 module rf_config (
   input  logic       clk,
   input  logic       rst_n,
@@ -8,11 +8,13 @@
   input  logic [4:0] packet_dst,
   input  logic [2:0] packet_value,  // low bits of iss_mask
   output logic [2:0] rotation,      // of packet_warp
-  output logic       detect
+  output logic       detect,
+  output logic       clear_error    // item 2, for the write-back unit
 );
 
   localparam logic [4:0] ItemRotation = 5'd0;
   localparam logic [4:0] ItemDetect = 5'd1;
+  localparam logic [4:0] ItemClearError = 5'd2;
 
   logic [15:0][2:0] warp_rotation;
   logic             write_rotation;
@@ -20,6 +22,7 @@
 
   assign write_rotation = packet_valid & packet_cfg & (packet_dst == ItemRotation);
   assign write_detect = packet_valid & packet_cfg & (packet_dst == ItemDetect);
+  assign clear_error = packet_valid & packet_cfg & (packet_dst == ItemClearError);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/rf_writeback.sv b/rtl/rf_writeback.sv
--- a/rtl/rf_writeback.sv
+++ b/rtl/rf_writeback.sv
@@ -8,6 +8,9 @@
   input  logic [127:0]     wb_data,
   output logic             wb_error,
 
+  // CONFIGURATION
+  input  logic             clear_error,
+
   // DESTINATION QUEUE
   input  logic             pending,
   output logic             release_beat,
@@ -92,8 +95,11 @@
       for (int bank = 0; bank < 8; bank++) begin
         bank_wb_valid[bank] <= take_q & (head_dst[2:0] == bank[2:0]);
       end
+      // A dropped beat in the clear's cycle is kept.
       if (drop_q) begin
         wb_error <= 1'b1;
+      end else if (clear_error) begin
+        wb_error <= 1'b0;
       end
     end
   end
diff -ruN a/rtl/tarifa_rf.sv b/rtl/tarifa_rf.sv
--- a/rtl/tarifa_rf.sv
+++ b/rtl/tarifa_rf.sv
@@ -60,6 +60,7 @@
   logic [31:0]     packet_mask;
   logic [2:0]      packet_rotation;
   logic            packet_detect;
+  logic            clear_error;
   logic            enqueue;
   logic            accept_dst;
   logic            queue_full_next;
@@ -120,7 +121,8 @@
     .packet_dst   (packet_dst),
     .packet_value (packet_mask[2:0]),
     .rotation     (packet_rotation),
-    .detect       (packet_detect)
+    .detect       (packet_detect),
+    .clear_error  (clear_error)
   );
 
   // WRITE-BACK
@@ -172,6 +174,7 @@
     .wb_valid       (wb_valid),
     .wb_data        (wb_data),
     .wb_error       (wb_error),
+    .clear_error    (clear_error),
     .pending        (pending),
     .release_beat   (release_beat),
     .beat_seven     (beat_seven),
