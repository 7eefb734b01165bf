diff -ruN a/rtl/top/cfg_decoder.sv b/rtl/top/cfg_decoder.sv
--- a/rtl/top/cfg_decoder.sv
+++ b/rtl/top/cfg_decoder.sv
@@ -32,11 +32,13 @@
 );
 
   localparam int MAX_COUNT = 64;
+  localparam logic [3:0] GRP_IDLE = 4'hF;
 
   logic [GRP_W-1:0]   word;
   logic [STAMP_W-1:0] word_stamp;
   logic               word_valid;
   logic               word_decision_ok;
+  logic               word_idle;
   logic               packet_open;
   logic [6:0]         packet_remaining;
   logic               last_payload;
@@ -98,13 +100,19 @@
     end
   end
 
+  // The decision check is read only for a decision, so for any other word its
+  // register holds the idle flag (type 4'hF). Keep the two in one register,
+  // because the idle word was added in metal only and the layout has no flop
+  // for it.
+  //
   // A flush zeroes the held stamp, since the vector count it refers to has
   // been cleared and the vector partition marks every pending stamp as met.
   always_ff @(posedge core_clk) begin
     if (grp_pop) begin
       word <= entry_word;
       word_stamp <= grp_entry[STAMP_W+GRP_W-1:GRP_W];
-      word_decision_ok <= entry_decision_ok;
+      word_decision_ok <= (entry_word[63:60] == GRP_DECISION) ? entry_decision_ok
+                                                              : (entry_word[63:60] == GRP_IDLE);
       is_decision <= entry_word[63:60] == GRP_DECISION;
       is_header <= entry_word[63:60] == GRP_CFG_HEADER;
       is_payload <= entry_word[63:60] == GRP_CFG_PAYLOAD;
@@ -120,7 +128,8 @@
   assign decision_layers = word[31:0];
   assign decision_stamp = flush ? '0 : word_stamp;
 
-  // Packet state
+  // Packet state. An idle word leaves an open packet open.
+  assign word_idle = word_decision_ok & ~is_decision;
   assign header_count = word[6:0];
   assign header_opens = (header_count != '0) & (header_count <= 7'(MAX_COUNT));
 
@@ -141,7 +150,7 @@
       end else if (payload_take) begin
         packet_remaining <= packet_remaining - 7'd1;
         last_payload <= packet_remaining == 7'd2;
-      end else if (flush | (word_valid & ~commit_wait & ~is_payload)) begin
+      end else if (flush | (word_valid & ~commit_wait & ~is_payload & ~word_idle)) begin
         packet_open <= 1'b0;
       end
 
@@ -187,7 +196,7 @@
       cfg_commit <= commit_wait & pool_empty;
       cfg_discard <= (consume & is_header)
                    | (packet_open & flush)
-                   | (packet_open & word_valid & ~commit_wait & ~is_payload);
+                   | (packet_open & word_valid & ~commit_wait & ~is_payload & ~word_idle);
     end
   end
 
