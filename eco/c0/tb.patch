diff -ruN a/tb/bfw_tb.sv b/tb/bfw_tb.sv
--- a/tb/bfw_tb.sv
+++ b/tb/bfw_tb.sv
@@ -1023,6 +1023,10 @@
     step("As generated");
     replay_and_drain("config", 30000.0);
 
+    step("A port muted and unmuted by commits between jobs, and PA 0 in words that are dropped");
+    replay_and_drain("mute_commit", 20000.0);
+    replay_and_drain("mute_dropped", 20000.0);
+
     // Two jobs on the same vectors with other tables: the growth case's first
     // job, and the one after its packet with the layers swapped
     first = bench::pick("growth", 0);
@@ -1069,13 +1073,14 @@
   // on UE-layers whose entries match their own, and up to 16 UE-layers make
   // one set.
   task automatic test_numerics();
-    string names [6];
+    string names [12];
     int jobs [$];
     int subband;
     logic [15:0] tables [TABLE_ENTRIES];
     bit layer_set [UE_LAYERS];
     bench::require_cases = 1'b1;
-    names = '{"lambda_zero", "lambda_range", "zero_vector", "dependent", "growth", "power_limits"};
+    names = '{"lambda_zero", "lambda_range", "zero_vector", "dependent", "growth", "power_limits", "mute_one",
+              "mute_headroom", "mute_several", "mute_all", "mute_lone_port", "mute_most"};
 
     // The bound case's job comes first, once for each slice. Nothing is in
     // flight yet, so the dispatcher gives the first four jobs to slices 0 to 3.
diff -ruN a/tb/bfw_tb_pkg.sv b/tb/bfw_tb_pkg.sv
--- a/tb/bfw_tb_pkg.sv
+++ b/tb/bfw_tb_pkg.sv
@@ -31,7 +31,7 @@
   localparam real CSI_WINDOW_NS = 1200.0;
 
   // Model cases
-  localparam int MODEL_CASES = 16;
+  localparam int MODEL_CASES = 24;
   localparam int MAX_CASES = 160;
   localparam int MAX_CSI_LINES = 4096;
   localparam int MAX_GROUP_LINES = 512;
@@ -213,7 +213,9 @@
     static string model_cases [MODEL_CASES] = '{"burst", "layers", "lambda_zero", "lambda_range", "zero_vector",
                                                 "dependent", "growth", "bad_decisions", "power_limits", "config",
                                                 "mid_vector", "same_subband", "csi_rules", "held_decisions", "random",
-                                                "bound"};
+                                                "bound", "mute_one", "mute_headroom", "mute_several", "mute_all",
+                                                "mute_lone_port", "mute_commit", "mute_dropped",
+                                                "mute_most"};
 
     // Files of one case
     static logic [31:0] manifest [4];
@@ -226,7 +228,8 @@
 
     static function bit read_case(string name);
       string folder;
-      folder = {"tests/cases/", name, "/"};
+      // The C0 cases stand in the patched copy
+      folder = {"build/c0/src/tests/cases/", name, "/"};
       for (int i = 0; i < 4; i++) manifest[i] = 'x;
       $readmemh({folder, "manifest.hex"}, manifest);
       if ($isunknown(manifest[0]) || $isunknown(manifest[1]) || $isunknown(manifest[2])) begin
