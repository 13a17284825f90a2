diff -ruN a/tb/tarifa_rf_tb.sv b/tb/tarifa_rf_tb.sv
--- a/tb/tarifa_rf_tb.sv
+++ b/tb/tarifa_rf_tb.sv
@@ -351,6 +351,7 @@
 
   initial begin
     string path;
+    string folder;
     logic [$bits(record_t)-1:0] header;
 
     mismatches   = 0;
@@ -359,7 +360,11 @@
     drive('0);
     since_reset  = -1;
     void'($value$plusargs("test=%s", test));
-    path = {"tests/cases/vectors/", test, ".hex"};
+    // The folder of the vectors is given, so that a run never reads another
+    // release's vectors by default.
+    if (!$value$plusargs("vectors=%s", folder) || folder == "")
+      fail("no +vectors=FOLDER given");
+    path = {folder, "/", test, ".hex"};
     foreach (vectors[i]) vectors[i] = '0;
     $readmemh(path, vectors);
     header = vectors[0];
