diff -ruN a/tb/bfw_tb.sv b/tb/bfw_tb.sv
--- a/tb/bfw_tb.sv
+++ b/tb/bfw_tb.sv
@@ -544,7 +544,10 @@
     real burst_cycles;
     real subband_cycles;
     bench::require_cases = 1'b1;
-    replay("burst");
+
+    // The burst with two idle words ahead of every group word, as the fronthaul
+    // processor sends them. Its jobs are the burst's.
+    replay("idle_burst");
     first = bench::completion_ns.size();
     drain(60000.0);
     if (bench::completion_ns.size() - first != SUBBANDS) begin
@@ -890,6 +893,9 @@
     drain(30000.0);
 
     held_decisions();
+
+    step("Idle words between decisions, and failing decisions right before and after them");
+    replay_and_drain("idle_decisions", 30000.0);
   endtask
 
   // Another single-layer vector for the UE-layer of job c
@@ -1027,6 +1033,11 @@
     replay_and_drain("mute_commit", 20000.0);
     replay_and_drain("mute_dropped", 20000.0);
 
+    step("Idle words in packets, while a packet waits to commit, and beside words of unused types");
+    replay_and_drain("idle_packet", 30000.0);
+    replay_and_drain("idle_commit", 20000.0);
+    replay_and_drain("idle_types", 20000.0);
+
     // Two jobs on the same vectors with other tables: the growth case's first
     // job, and the one after its packet with the layers swapped
     first = bench::pick("growth", 0);
@@ -1272,15 +1283,55 @@
   // Fronthaul reset alone
   //--------------------------------------------------------------------------
 
+  localparam int IDLE_FLUSH_OFFSETS = 12;
+
   task automatic test_reset_fh();
     int start;
     int c;
     int beats;
     int old_case;
     int new_case;
+    int count;
+    int checked;
+    int index [];
+    logic [15:0] value [];
     logic [31:0] slots;
     bench::require_cases = 1'b1;
 
+    // The idle word reaches the decoder about two fronthaul cycles after the
+    // edge that accepts it, and the flush follows the pin by about as much. The
+    // pin therefore falls 0.05 to 3.35 ns after that edge, in steps of 0.3 ns,
+    // so that the flush meets the one cycle in which the decoder holds the word.
+    // This step comes first, while the reference knows the tables: the next
+    // step's reset falls within the group window of a commit, and from then on
+    // jobs are checked for format only.
+    step("An open packet is dropped by the flush while an idle word is held");
+    old_case = bench::pick("config", 0);
+    new_case = bench::pick("config", 1);
+    checked = bench::jobs_checked;
+
+    // The reference takes the reset at the start of the run for a commit
+    #(GROUP_WINDOW_NS * 1.0ns);
+    count = bench::table_changes(new_case, index, value);
+    for (int offset = 0; offset < IDLE_FLUSH_OFFSETS; offset++) begin
+      start = bench::group_pushed;
+      bench::send_raw_group(cfg_header_word(count));
+      bench::send_raw_group(cfg_payload_word(index[0], value[0]));
+      bench::send_raw_group(idle_word());
+      while (bench::group_words_accepted < start + 3) begin
+        @(posedge fh_clk);
+        #(0.05ns);
+      end
+      #(0.3ns * offset);
+      pulse_reset(1'b0, 1'b1, FH_RESET_NS);
+      for (int k = 1; k < count; k++) bench::send_raw_group(cfg_payload_word(index[k], value[k]));
+      wait_group_idle(3000.0);
+    end
+    bench::send_case_vectors(old_case, 12);
+    bench::send_case_decision(old_case, 12);
+    drain(20000.0);
+    if (bench::jobs_checked == checked) bench::fail("the job after the flush sweep was not checked against the model");
+
     step("Jobs in flight go on, and a partly sent vector is dropped");
     bench::ensure_tables(bench::pick("layers", 0));
     for (int s = 0; s < 4; s++) bench::send_case_vectors(bench::pick("layers", 3 - s), s);
@@ -1509,6 +1560,7 @@
     bench::csi_gap_max = 4;
     bench::group_gap_percent = 25;
     bench::group_gap_max = 8;
+    bench::packet_idle_percent = 30;
     ready_mode = READY_BURSTS;
     ready_low_max = 40;
     for (int s = 0; s < SUBBANDS; s++) placed[s] = -1;
diff -ruN a/tb/bfw_tb_pkg.sv b/tb/bfw_tb_pkg.sv
--- a/tb/bfw_tb_pkg.sv
+++ b/tb/bfw_tb_pkg.sv
@@ -13,6 +13,7 @@
   localparam logic [3:0] TYPE_DECISION = 4'h1;
   localparam logic [3:0] TYPE_CFG_HEADER = 4'h2;
   localparam logic [3:0] TYPE_CFG_PAYLOAD = 4'h3;
+  localparam logic [3:0] TYPE_IDLE = 4'hF;
 
   // Table index map
   localparam int LAMBDA_BASE = 0;
@@ -31,8 +32,8 @@
   localparam real CSI_WINDOW_NS = 1200.0;
 
   // Model cases
-  localparam int MODEL_CASES = 24;
-  localparam int MAX_CASES = 160;
+  localparam int MODEL_CASES = 29;
+  localparam int MAX_CASES = 200;
   localparam int MAX_CSI_LINES = 4096;
   localparam int MAX_GROUP_LINES = 512;
   localparam int MAX_WEIGHT_LINES = 2048;
@@ -111,6 +112,11 @@
     return word;
   endfunction
 
+  // An idle word's other fields are noise
+  function automatic logic [63:0] idle_word();
+    return {TYPE_IDLE, 28'(random32()), random32()};
+  endfunction
+
   function automatic logic [3:0] other_type();
     logic [3:0] kind;
     kind = 4'(random32());
@@ -215,7 +221,8 @@
                                                 "mid_vector", "same_subband", "csi_rules", "held_decisions", "random",
                                                 "bound", "mute_one", "mute_headroom", "mute_several", "mute_all",
                                                 "mute_lone_port", "mute_commit", "mute_dropped",
-                                                "mute_most"};
+                                                "mute_most", "idle_packet", "idle_commit", "idle_decisions",
+                                                "idle_types", "idle_burst"};
 
     // Files of one case
     static logic [31:0] manifest [4];
@@ -228,8 +235,8 @@
 
     static function bit read_case(string name);
       string folder;
-      // The C0 cases stand in the patched copy
-      folder = {"build/c0/src/tests/cases/", name, "/"};
+      // The D1 cases stand in the patched copy
+      folder = {"build/d1/src/tests/cases/", name, "/"};
       for (int i = 0; i < 4; i++) manifest[i] = 'x;
       $readmemh({folder, "manifest.hex"}, manifest);
       if ($isunknown(manifest[0]) || $isunknown(manifest[1]) || $isunknown(manifest[2])) begin
@@ -710,6 +717,9 @@
     static function void group_accepted(logic [63:0] word);
       logic [3:0] kind;
       kind = word[63:60];
+
+      // An idle word leaves an open packet open and is no payload word
+      if (kind == TYPE_IDLE) return;
       if (packet_open) begin
         if (kind == TYPE_CFG_PAYLOAD) begin
           stage_value[int'(word[53:48])] = word[15:0];
@@ -1056,12 +1066,17 @@
       push_group(word, draw_gap(group_gap_percent, group_gap_max));
     endfunction
 
+    // Runs that set packet_idle_percent get idle words after a packet's header
+    // and between its payload words
+    static int packet_idle_percent;
+
     static function void send_packet(int count, int index [], logic [15:0] value []);
       logic [63:0] word;
       word = cfg_header_word(count);
       word[59:7] = 53'({random32(), random32()});
       send_raw_group(word);
       for (int k = 0; k < count; k++) begin
+        while (packet_idle_percent > 0 && random_percent(packet_idle_percent)) send_raw_group(idle_word());
         word = cfg_payload_word(index[k], value[k]);
         word[59:54] = 6'(random32());
         word[47:16] = random32();
