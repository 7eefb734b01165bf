diff -ruN a/rtl/qr_slice/qr_coefficient.sv b/rtl/qr_slice/qr_coefficient.sv
--- a/rtl/qr_slice/qr_coefficient.sv
+++ b/rtl/qr_slice/qr_coefficient.sv
@@ -145,11 +145,15 @@
   // coefficient rounded half up, one component a cycle
   logic [47:0] half;
   logic [47:0] round_in;
+  logic [48:0] round_sum;
   logic [47:0] rounded;
   logic [5:0]  final_amount;
   assign final_amount = base_amount + 6'(peak_top[15:0] == 16'hFFFF);
   assign round_in = (count == 5'd7) ? wide_im : wide_re;
-  assign rounded = 48'($signed(round_in + half) >>> round_amount);
+  // One guard bit: a positive product within 2^32 of 2^47 would wrap to the
+  // wrong sign when the half is added in 48 bits.
+  assign round_sum = {round_in[47], round_in} + {1'b0, half};
+  assign rounded = 48'($signed(round_sum) >>> round_amount);
 
   // growth bound, one part a cycle in four stages: terms (counts 13 and 14), order
   // (14 and 15), bound (15 and 16) and exponent (16 and 17)
diff -ruN a/rtl/qr_slice/qr_weight_scale.sv b/rtl/qr_slice/qr_weight_scale.sv
--- a/rtl/qr_slice/qr_weight_scale.sv
+++ b/rtl/qr_slice/qr_weight_scale.sv
@@ -236,10 +236,13 @@
   assign round_amount = round_second ? amount7 : amount6;
   assign round_half = (round_amount <= 14'sd0 || round_amount > 14'sd43) ? 44'd0 : (44'd1 << (round_amount - 14'sd1));
 
+  // G has at most 42 bits, so a shift above 43 rounds it to 0 whatever its sign.
+  // The saturated shift alone would leave -1 for a negative term, so such a term
+  // is zeroed.
   always_ff @(posedge clk) begin
     round_sum <= {{2{round_in[41]}}, round_in} + round_half;
     round_shift_q <= (round_amount > 14'sd43) ? 6'd44 : (round_amount < 14'sd0) ? 6'd0 : 6'(round_amount);
-    round_zero <= vec_peak[round_k] == 16'd0;
+    round_zero <= (vec_peak[round_k] == 16'd0) | (round_amount > 14'sd43);
   end
 
   assign rounded = round_zero ? 16'd0 : 16'($signed(round_sum) >>> round_shift_q);
diff -ruN a/rtl/top/bfw_top.sv b/rtl/top/bfw_top.sv
--- a/rtl/top/bfw_top.sv
+++ b/rtl/top/bfw_top.sv
@@ -159,7 +159,11 @@
     .head_pop   (csi_pop)
   );
 
-  assign csi_pop = csi_head_valid & vector_csi_ready;
+  // The decoder holds the CSI while a decision read before a fronthaul clear
+  // waits for its job id.
+  logic csi_hold;
+
+  assign csi_pop = csi_head_valid & vector_csi_ready & ~csi_hold;
 
   // Group FIFO
   logic                   grp_fifo_valid;
@@ -243,7 +247,8 @@
     .cfg_value        (cfg_value),
     .cfg_commit       (cfg_commit),
     .cfg_discard      (cfg_discard),
-    .grp_done         (grp_done)
+    .grp_done         (grp_done),
+    .csi_hold         (csi_hold)
   );
 
   // Dispatcher
diff -ruN a/rtl/top/cfg_decoder.sv b/rtl/top/cfg_decoder.sv
--- a/rtl/top/cfg_decoder.sv
+++ b/rtl/top/cfg_decoder.sv
@@ -3,7 +3,9 @@
 // configuration payload in the vector partition. A complete packet stops the
 // decoder until no job is in flight, and is then committed in one cycle. Each
 // finished word pulses grp_done, which the vector partition counts against
-// the group order carried by every CSI beat.
+// the group order carried by every CSI beat. A decision that still waits for
+// a job id at a fronthaul clear holds back the CSI sent after the reset until
+// it is dispatched.
 module cfg_decoder
   import bfw_pkg::*;
 (
@@ -28,7 +30,8 @@
   output logic [CFG_VALUE_W-1:0] cfg_value,
   output logic                   cfg_commit,
   output logic                   cfg_discard,
-  output logic                   grp_done
+  output logic                   grp_done,
+  output logic                   csi_hold
 );
 
   localparam int MAX_COUNT = 64;
@@ -185,6 +188,20 @@
     end
   end
 
+  // Decision held across a fronthaul clear. The clear zeroes the group count
+  // that orders the CSI behind it, so the CSI sent after the reset is kept out
+  // of the vector partition until the job is dispatched, and the job table's
+  // hold on later vectors of its subband takes over from there.
+  always_ff @(posedge core_clk) begin
+    if (reset) begin
+      csi_hold <= 1'b0;
+    end else if (flush & word_valid & decision_stall) begin
+      csi_hold <= 1'b1;
+    end else if (consume) begin
+      csi_hold <= 1'b0;
+    end
+  end
+
   // Configuration outputs
   always_ff @(posedge core_clk) begin
     if (reset) begin
