diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -53,13 +53,19 @@
 * every job leaves exactly once, jobs of one subband in decision order, and
   nothing leaves without a decision.
 
+A job whose weights differ from the model's is reported with its first beat
+that differs, the first weight of that beat as I and Q, and the model job that
+the output equals, if there is one.
+
 A fronthaul reset erases what is still in the FIFOs, which the ports do not
 show. The reference then treats vectors and decisions accepted within a short
 window before the reset (1.2 us for CSI, 0.3 us for group words), and vectors
 held behind a job of their own subband, as possibly lost: such a job may be
 missing, and its weights are checked only for format. Runs that know the
-outcome mark the job certain again. A core reset ends every job and clears the
-reference.
+outcome mark the job certain again. A decision that the decoder still holds at
+the reset, waiting for a job id, is no exception: once it is older than the
+window, its job must use the vectors accepted before it, whatever CSI follows
+the reset. A core reset ends every job and clears the reference.
 
 Every wait has a limit, and fails when no port has moved for 8 us, so a hung
 design ends within a few microseconds of simulated time. A run stops after 12
@@ -141,7 +147,13 @@
        fit on the 16 UE-layers, which are remapped for that, so the 27 jobs
        need seven packets. Then the power-limit job that has one PA
        limit on every port, with its ports rotated by 1 to 31, so that the
-       port that sets its scale meets every other PA entry
+       port that sets its scale meets every other PA entry. Last, the model's
+       large-shift and coefficient-wrap cases as generated, one after the
+       other without a reset. In the first, a lambda of 14967 against small
+       vectors gives terms of the weight product that are shifted by more
+       than 43 bits, so that a negative one must round to 0. In the second, a
+       three-layer job has a coefficient product R * C_k within 2^32 of 2^47,
+       which must keep its sign when the rounding half is added
      - R7, R11, R12, R17, S1
    * - ``reset_core``
      - Core reset alone in the CSI stream, while jobs compute, during the
@@ -155,7 +167,12 @@
        flowing (``wgt_ready`` high), of which at least 20 of the reset's 27
        core cycles must take one; with a packet open and with one waiting to
        commit; with a job waiting for its stamp behind held CSI, followed by
-       new CSI that the next stamp must wait for
+       new CSI that the next stamp must wait for. Last, with the output held,
+       18 decisions take every job id and a 19th for subband 0 waits in the
+       decoder for one while the reset comes. New vectors for its two
+       UE-layers follow the reset, and its job must use the vectors accepted
+       before it. The waits keep all 19 jobs clear of the reset's windows, so
+       each is checked against the model
      - R8, R9, R10, S4, S5
    * - ``reset_sweep``
      - Fronthaul, core and both resets at the minimum length, asserted 0 to 3
@@ -213,7 +230,7 @@
 Run time
 ========
 
-All twelve runs together simulate 232 us. The cost is job latency, not
+All twelve runs together simulate 276 us. The cost is job latency, not
 traffic: a job holds a slice for 0.5 us (n = 1) to 2.8 us (n = 8), and jobs
 for one subband, or on either side of a packet, run one after another. Verilator
 managed 4 to 10 us a second on the shared machine, depending on its load. In
@@ -223,7 +240,13 @@
 runs do. The one-layer figures added 6 us to ``slices``. With them the check
 took 37.8 s on the top, 37.1 s on the slice and 29.2 s on the vector partition,
 run one after another with three threads on a machine with a load of about 8
-(the check's ``rtl_simulation_s``, the sum of the twelve runs).
+(the check's ``rtl_simulation_s``, the sum of the twelve runs). The decision
+held across a fronthaul reset added 13 us to ``reset_fh``, and the large-shift
+case 2 us to ``numerics``. With them the top's check took 34.6 and 36.5 s in two
+runs, against 29.4 and 43.0 s without them on the same machine, and no run took
+more than 7.3 s. The coefficient-wrap case shares the large-shift case's drain,
+so it added only about 1.5 us to ``numerics``. The top's check then took
+38.7 s with four threads, of which 7.1 s were ``numerics``.
 
 .. list-table::
    :header-rows: 1
@@ -236,7 +259,7 @@
    * - ``workload``
      - 19 us
      - ``numerics``
-     - 39 us
+     - 47 us
    * - ``slices``
      - 20 us
      - ``reset_core``
@@ -244,17 +267,17 @@
    * - ``back_pressure``
      - 12 us
      - ``reset_fh``
-     - 20 us
+     - 36 us
    * - ``csi_order``
      - 22 us
      - ``reset_sweep``
      - 16 us
    * - ``decisions``
-     - 25 us
+     - 30 us
      - ``reset_start``
      - 6 us
    * - ``config``
-     - 22 us
+     - 36 us
      - ``random``
      - 16 us
 
diff -ruN a/tb/bfw_tb.sv b/tb/bfw_tb.sv
--- a/tb/bfw_tb.sv
+++ b/tb/bfw_tb.sv
@@ -1129,6 +1129,16 @@
     end
     drain(60000.0);
     rotated_ports();
+
+    // The two cases share one drain so that both are checked on a design that
+    // fails the first. A job whose weights differ stays expected, and the drain
+    // then ends the run. The second case needs no reset before it, because
+    // large_shift's packet writes only UE-layer 3, which its job does not use.
+    step("As generated: weight product terms 2^44 and more apart in scale, and a coefficient product near 2^47");
+    replay("large_shift");
+    replay("coefficient_wrap", 1'b0);
+    drain(20000.0);
+    bench::sync_queue_tables();
   endtask
 
   // A power-limit job under one PA limit on every port, with its ports rotated
@@ -1449,6 +1459,96 @@
     ready_hold_low = 1'b0;
     drain(40000.0);
     ready_mode = READY_HIGH;
+
+    held_for_job_id();
+  endtask
+
+  // Job of the reset tables with n layers, the which-th of them
+  function automatic int reset_job(int n, int which);
+    int found [$];
+    for (int k = 0; k < bench::group_size("reset"); k++) begin
+      if (bench::case_n[bench::pick("reset", k)] == n) found.push_back(bench::pick("reset", k));
+    end
+    if (found.size() == 0) begin
+      bench::fail($sformatf("no model job with the reset tables has n = %0d", n));
+      return bench::pick("reset", 0);
+    end
+    return found[which % found.size()];
+  endfunction
+
+  function automatic bit vectors_differ(int a, int slot_a, int b, int slot_b);
+    for (int w = 0; w < VECTOR_BEATS; w++) if (bench::case_vector[a][slot_a][w] !== bench::case_vector[b][slot_b][w]) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // With the output held, one decision for each subband takes every job id,
+  // and a second one for subband 0 waits in the decoder for an id. The decoder
+  // has read it before the reset's clear, so it must use the vectors accepted
+  // before it, not the report for its UE-layers sent after the reset. The
+  // waits keep every job outside the windows of the reset, so all 19 are
+  // checked against the model.
+  localparam int HELD_WAIT_CYCLES = 1500;
+
+  task automatic held_for_job_id();
+    int filler;
+    int old_case;
+    int new_case;
+    int start;
+    int certain;
+    logic [31:0] slots;
+
+    step("A decision that waits for a job id across the reset uses the vectors accepted before it");
+
+    // Two-layer jobs that differ in both slots, the old one's two vectors differing as well
+    old_case = -1;
+    for (int k = 0; 2 * k + 1 < bench::group_size("pair") && old_case < 0; k++) begin
+      int a;
+      int b;
+      a = bench::pick("pair", 2 * k);
+      b = bench::pick("pair", 2 * k + 1);
+      if (bench::case_n[a] == 2 && vectors_differ(a, 0, a, 1) && vectors_differ(a, 0, b, 0) && vectors_differ(a, 1, b, 1)) begin
+        old_case = a;
+        new_case = b;
+      end
+    end
+    if (old_case < 0) begin
+      bench::fail("no pair of two-layer model jobs that differ in both slots");
+      return;
+    end
+    filler = reset_job(MAX_LAYERS, 0);
+    slots = 32'h0000_0073;
+    pulse_reset(1'b1, 1'b1, CORE_RESET_NS);
+
+    // Subband s holds the vectors of a job of n = 1 to 4 in its first UE-layers,
+    // and others up to UE-layer 7. Subband 0's UE-layers 3 and 7 hold the held job's.
+    for (int s = 0; s < SUBBANDS; s++) begin
+      int n;
+      n = 1 + s % 4;
+      bench::send_case_vectors_at(reset_job(n, s / 4), s, 32'h7654_3210);
+      for (int u = n; u < MAX_LAYERS; u++) begin
+        if (s == 0 && (u == 3 || u == 7)) bench::send_vector(s, u, old_case, u == 3 ? 0 : 1);
+        else bench::send_vector(s, u, filler, u);
+      end
+    end
+    wait_csi_idle(10000.0);
+
+    ready_mode = READY_HELD;
+    ready_hold_low = 1'b1;
+    for (int s = 0; s < SUBBANDS; s++) bench::send_decision(s, 1 + s % 4, 32'h7654_3210);
+    start = bench::group_pushed;
+    bench::send_raw_group(decision_word(0, 2, slots));
+    wait_group_accepted(start + 1, 5000.0);
+    repeat (HELD_WAIT_CYCLES) @(posedge core_clk);
+
+    pulse_reset(1'b0, 1'b1, FH_RESET_NS);
+    certain = 0;
+    foreach (bench::expected[i]) if (bench::expected[i].must && bench::expected[i].checked) certain++;
+    if (certain != SUBBANDS + 1) bench::fail($sformatf("%0d of %0d jobs held across the reset are checked", certain, SUBBANDS + 1));
+    bench::send_case_vectors_at(new_case, 0, slots);
+    repeat (HELD_WAIT_CYCLES) @(posedge core_clk);
+    ready_hold_low = 1'b0;
+    drain(40000.0);
+    ready_mode = READY_HIGH;
   endtask
 
   //--------------------------------------------------------------------------
diff -ruN a/tb/bfw_tb_pkg.sv b/tb/bfw_tb_pkg.sv
--- a/tb/bfw_tb_pkg.sv
+++ b/tb/bfw_tb_pkg.sv
@@ -32,7 +32,7 @@
   localparam real CSI_WINDOW_NS = 1200.0;
 
   // Model cases
-  localparam int MODEL_CASES = 29;
+  localparam int MODEL_CASES = 31;
   localparam int MAX_CASES = 200;
   localparam int MAX_CSI_LINES = 4096;
   localparam int MAX_GROUP_LINES = 512;
@@ -222,7 +222,8 @@
                                                 "bound", "mute_one", "mute_headroom", "mute_several", "mute_all",
                                                 "mute_lone_port", "mute_commit", "mute_dropped",
                                                 "mute_most", "idle_packet", "idle_commit", "idle_decisions",
-                                                "idle_types", "idle_burst"};
+                                                "idle_types", "idle_burst", "large_shift",
+                                                "coefficient_wrap"};
 
     // Files of one case
     static logic [31:0] manifest [4];
@@ -235,8 +236,8 @@
 
     static function bit read_case(string name);
       string folder;
-      // The D1 cases stand in the patched copy
-      folder = {"build/d1/src/tests/cases/", name, "/"};
+      // The E0 cases stand in the patched copy
+      folder = {"build/e0/src/tests/cases/", name, "/"};
       for (int i = 0; i < 4; i++) manifest[i] = 'x;
       $readmemh({folder, "manifest.hex"}, manifest);
       if ($isunknown(manifest[0]) || $isunknown(manifest[1]) || $isunknown(manifest[2])) begin
@@ -828,6 +829,18 @@
     static real output_first_ns;
     static finish_t finished [$];
 
+    // First weight of a beat that differs, as I and Q
+    static function string first_difference(int beat, logic [127:0] data, logic [127:0] model);
+      for (int i = 0; i < 4; i++) begin
+        if (data[32*i +: 32] !== model[32*i +: 32]) begin
+          return $sformatf(", layer %0d (%0d,%0d) against (%0d,%0d)", 4 * (beat % 2) + i,
+                           $signed(data[32*i + 16 +: 16]), $signed(data[32*i +: 16]),
+                           $signed(model[32*i + 16 +: 16]), $signed(model[32*i +: 16]));
+        end
+      end
+      return "";
+    endfunction
+
     static function bit weights_match(job_t job, output string reason);
       int c;
       reason = "";
@@ -845,8 +858,9 @@
       c = job.case_index;
       for (int beat = 0; beat < WEIGHT_BEATS; beat++) begin
         if (output_data[beat] !== case_weight[c][beat]) begin
-          reason = $sformatf("beat %0d is %032h, model %032h (job %0d of case %s)", beat, output_data[beat],
-                             case_weight[c][beat], c, case_source[c]);
+          reason = $sformatf("beat %0d is %032h, model %032h%s (job %0d of case %s)", beat, output_data[beat],
+                             case_weight[c][beat], first_difference(beat, output_data[beat], case_weight[c][beat]),
+                             c, case_source[c]);
           return 1'b0;
         end
       end
