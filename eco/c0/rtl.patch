diff -ruN a/rtl/vector/feed_mute.sv b/rtl/vector/feed_mute.sv
--- a/rtl/vector/feed_mute.sv
+++ b/rtl/vector/feed_mute.sv
@@ -0,0 +1,26 @@
+// Zeroes the elements of muted ports in a vector beat of the feed. Vector
+// beats are rows 2 to 9 of a column, and row r carries word r - 2, which
+// holds ports 4(r - 2) to 4(r - 2) + 3. Other beats pass unchanged.
+module feed_mute
+  import bfw_pkg::*;
+#(
+  parameter logic [2:0] VECTOR_KIND = 3'd3
+) (
+  input  logic [2:0]        kind,
+  input  logic [3:0]        row,
+  input  logic [PORTS-1:0]  mute,
+  input  logic [BEAT_W-1:0] beat_data,
+  output logic [BEAT_W-1:0] feed_word
+);
+
+  logic [2:0] word;
+  logic [3:0] element_mute;
+
+  assign word = 3'(row - 4'd2);
+  assign element_mute = (kind == VECTOR_KIND) ? mute[4*word +: 4] : 4'd0;
+
+  for (genvar e = 0; e < 4; e++) begin : g_element
+    assign feed_word[32*e +: 32] = element_mute[e] ? 32'd0 : beat_data[32*e +: 32];
+  end
+
+endmodule
diff -ruN a/rtl/vector/port_mute.sv b/rtl/vector/port_mute.sv
--- a/rtl/vector/port_mute.sv
+++ b/rtl/vector/port_mute.sv
@@ -0,0 +1,14 @@
+// Zero detect on each port's active PA limit. A port whose limit is 0 is
+// muted, and the stacker feeds zero for its element of every vector.
+module port_mute
+  import bfw_pkg::*;
+(
+  input  logic [PORTS-1:0][CFG_VALUE_W-1:0] pa_limit,
+  output logic [PORTS-1:0]                  mute
+);
+
+  for (genvar p = 0; p < PORTS; p++) begin : g_port
+    assign mute[p] = pa_limit[p] == '0;
+  end
+
+endmodule
diff -ruN a/rtl/vector/stacker.sv b/rtl/vector/stacker.sv
--- a/rtl/vector/stacker.sv
+++ b/rtl/vector/stacker.sv
@@ -39,7 +39,9 @@
   output logic                    read_req,
   output logic [3:0]              read_macro,
   output logic [7:0]              read_addr,
-  input  logic [BEAT_W-1:0]       read_data [SUBBANDS/2]
+  input  logic [BEAT_W-1:0]       read_data [SUBBANDS/2],
+
+  input  logic [PORTS-1:0]        pa_mute
 );
 
   typedef enum logic [2:0] {
@@ -98,6 +100,9 @@
   token_t                  token_b_q;
   token_t                  token_c_q;
   logic [BEAT_W-1:0]       group_data_q [3];
+  logic [3:0]              row_a_q;
+  logic [3:0]              row_b_q;
+  logic [3:0]              row_c_q;
 
   logic [LAYER_W-1:0]      slot_layer;
   logic                    slot_used;
@@ -109,6 +114,7 @@
   logic [LAYER_W-1:0]      column_layer;
   logic [BEAT_W-1:0]       group_selected;
   logic [BEAT_W-1:0]       beat_data;
+  logic [BEAT_W-1:0]       feed_word;
   logic                    lambda_clk;
 
   // Port registers
@@ -301,6 +307,14 @@
     end
   end
 
+  // The beat's row goes along with its token, so that the last stage knows
+  // which ports a vector word carries.
+  always_ff @(posedge clk) begin
+    row_a_q <= row_q;
+    row_b_q <= row_a_q;
+    row_c_q <= row_b_q;
+  end
+
   // Each group register takes one macro of three. The macros' outputs
   // arrive about 250 ps into the cycle, so only one mux level sits before
   // this register.
@@ -341,6 +355,16 @@
     endcase
   end
 
+  feed_mute #(
+    .VECTOR_KIND (3'(BEAT_VECTOR))
+  ) u_feed_mute (
+    .kind      (3'(token_c_q.kind)),
+    .row       (row_c_q),
+    .mute      (pa_mute),
+    .beat_data (beat_data),
+    .feed_word (feed_word)
+  );
+
   // Feed port registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -351,7 +375,7 @@
   end
 
   always_ff @(posedge clk) begin
-    feed_data_q <= beat_data;
+    feed_data_q <= feed_word;
   end
 
   assign job_drop = job_drop_q;
diff -ruN a/rtl/vector/table_regs.sv b/rtl/vector/table_regs.sv
--- a/rtl/vector/table_regs.sv
+++ b/rtl/vector/table_regs.sv
@@ -19,7 +19,8 @@
   input  logic [LAYER_W-1:0]     power_layer,
   output logic [CFG_VALUE_W-1:0] power_value,
   input  logic [4:0]             pa_port,
-  output logic [CFG_VALUE_W-1:0] pa_value
+  output logic [CFG_VALUE_W-1:0] pa_value,
+  output logic [PORTS-1:0]       pa_mute
 );
 
   localparam int ENTRIES = 64;
@@ -115,4 +116,11 @@
   assign power_value = active_q[CFG_POWER_BASE + int'(power_layer)];
   assign pa_value = active_q[CFG_PA_BASE + int'(pa_port)];
 
+  // A port with a PA limit of 0 is muted. The active table only changes
+  // while no job is in flight, so the bits hold for a job's whole life.
+  port_mute u_port_mute (
+    .pa_limit (active_q[CFG_PA_BASE +: PORTS]),
+    .mute     (pa_mute)
+  );
+
 endmodule
diff -ruN a/rtl/vector/vector_partition.sv b/rtl/vector/vector_partition.sv
--- a/rtl/vector/vector_partition.sv
+++ b/rtl/vector/vector_partition.sv
@@ -92,6 +92,7 @@
   logic [CFG_VALUE_W-1:0]  power_value;
   logic [4:0]              pa_port;
   logic [CFG_VALUE_W-1:0]  pa_value;
+  logic [PORTS-1:0]        pa_mute;
 
   // Reset register; the top delivers core_rst_n already synchronized
   always_ff @(posedge core_clk) begin
@@ -189,7 +190,8 @@
     .power_layer  (power_layer),
     .power_value  (power_value),
     .pa_port      (pa_port),
-    .pa_value     (pa_value)
+    .pa_value     (pa_value),
+    .pa_mute      (pa_mute)
   );
 
   stacker u_stacker (
@@ -221,7 +223,8 @@
     .read_req         (read_req),
     .read_macro       (read_macro),
     .read_addr        (read_addr),
-    .read_data        (read_data)
+    .read_data        (read_data),
+    .pa_mute          (pa_mute)
   );
 
   normalizer u_normalizer (
