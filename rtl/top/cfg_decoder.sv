// Decoder of the group stream. It holds one word at a time, checks decisions
// as the word is loaded, hands valid decisions to the dispatcher and stages
// configuration payload in the vector partition. A complete packet stops the
// decoder until no job is in flight, and is then committed in one cycle. Each
// finished word pulses grp_done, which the vector partition counts against
// the group order carried by every CSI beat.
module cfg_decoder
  import bfw_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   reset,

  input  logic                   grp_valid,
  input  logic [STAMP_W+GRP_W-1:0] grp_entry,
  output logic                   grp_pop,
  input  logic                   flush,

  input  logic                   id_available,
  input  logic                   pool_empty,
  output logic                   decision_valid,
  output logic [SUBBAND_W-1:0]   decision_subband,
  output logic [N_W-1:0]         decision_n,
  output logic [4*MAX_LAYERS-1:0] decision_layers,
  output logic [STAMP_W-1:0]     decision_stamp,

  output logic                   cfg_valid,
  output logic [CFG_INDEX_W-1:0] cfg_index,
  output logic [CFG_VALUE_W-1:0] cfg_value,
  output logic                   cfg_commit,
  output logic                   cfg_discard,
  output logic                   grp_done
);

  localparam int MAX_COUNT = 64;

  logic [GRP_W-1:0]   word;
  logic [STAMP_W-1:0] word_stamp;
  logic               word_valid;
  logic               word_decision_ok;
  logic               packet_open;
  logic [6:0]         packet_remaining;
  logic               last_payload;
  logic               commit_wait;
  logic               is_decision;
  logic               is_header;
  logic               is_payload;
  logic               decision_stall;
  logic               consume;
  logic               payload_take;
  logic               packet_done;
  logic               header_opens;
  logic [6:0]         header_count;
  logic               word_counted;
  logic               commit_done_owed;

  // Decision check on the incoming word, registered with it
  logic [GRP_W-1:0]     entry_word;
  logic [SUBBAND_W-1:0] entry_subband;
  logic [N_W-1:0]       entry_n;
  logic                 entry_repeat;
  logic                 entry_decision_ok;

  assign entry_word = grp_entry[GRP_W-1:0];
  assign entry_subband = entry_word[59:55];
  assign entry_n = entry_word[54:51];

  always_comb begin
    entry_repeat = 1'b0;
    for (int j = 1; j < MAX_LAYERS; j++) begin
      for (int i = 0; i < j; i++) begin
        if ((N_W'(j) < entry_n) && (entry_word[4*i +: 4] == entry_word[4*j +: 4])) begin
          entry_repeat = 1'b1;
        end
      end
    end
  end

  assign entry_decision_ok = (entry_subband < SUBBAND_W'(SUBBANDS))
                           & (entry_n != '0)
                           & (entry_n <= N_W'(MAX_LAYERS))
                           & ~entry_repeat;

  // Held word. Its type is decoded as it is loaded, which keeps the path from
  // the held word to the FIFO read pointer short.
  assign decision_stall = is_decision & word_decision_ok & ~id_available;
  assign consume = word_valid & ~commit_wait & ~decision_stall;
  assign payload_take = consume & is_payload & packet_open & ~flush;
  assign packet_done = payload_take & last_payload;
  assign grp_pop = grp_valid & (~word_valid | consume) & ~commit_wait & ~packet_done;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else if (grp_pop) begin
      word_valid <= 1'b1;
    end else if (consume) begin
      word_valid <= 1'b0;
    end
  end

  // A flush zeroes the held stamp, since the vector count it refers to has
  // been cleared and the vector partition marks every pending stamp as met.
  always_ff @(posedge core_clk) begin
    if (grp_pop) begin
      word <= entry_word;
      word_stamp <= grp_entry[STAMP_W+GRP_W-1:GRP_W];
      word_decision_ok <= entry_decision_ok;
      is_decision <= entry_word[63:60] == GRP_DECISION;
      is_header <= entry_word[63:60] == GRP_CFG_HEADER;
      is_payload <= entry_word[63:60] == GRP_CFG_PAYLOAD;
    end else if (flush) begin
      word_stamp <= '0;
    end
  end

  // Decision to the dispatcher
  assign decision_valid = consume & is_decision & word_decision_ok;
  assign decision_subband = word[59:55];
  assign decision_n = word[54:51];
  assign decision_layers = word[31:0];
  assign decision_stamp = flush ? '0 : word_stamp;

  // Packet state
  assign header_count = word[6:0];
  assign header_opens = (header_count != '0) & (header_count <= 7'(MAX_COUNT));

  always_ff @(posedge core_clk) begin
    if (reset) begin
      packet_open <= 1'b0;
      commit_wait <= 1'b0;
      packet_remaining <= '0;
      last_payload <= 1'b0;
    end else begin
      if (consume & is_header) begin
        packet_open <= header_opens;
        packet_remaining <= header_count;
        last_payload <= header_count == 7'd1;
      end else if (packet_done) begin
        packet_open <= 1'b0;
        commit_wait <= 1'b1;
      end else if (payload_take) begin
        packet_remaining <= packet_remaining - 7'd1;
        last_payload <= packet_remaining == 7'd2;
      end else if (flush | (word_valid & ~commit_wait & ~is_payload)) begin
        packet_open <= 1'b0;
      end

      if (commit_wait & pool_empty) begin
        commit_wait <= 1'b0;
      end
    end
  end

  // Finished words. A word read before a flush belongs to the cleared group
  // count, so it gives no grp_done once the flush has zeroed the partition's.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      word_counted <= 1'b0;
      commit_done_owed <= 1'b0;
      grp_done <= 1'b0;
    end else begin
      if (grp_pop) begin
        word_counted <= 1'b1;
      end else if (flush) begin
        word_counted <= 1'b0;
      end

      if (packet_done) begin
        commit_done_owed <= word_counted & ~flush;
      end else if (flush | (commit_wait & pool_empty)) begin
        commit_done_owed <= 1'b0;
      end

      grp_done <= ~flush & ((consume & word_counted & ~packet_done)
                          | (commit_wait & pool_empty & commit_done_owed));
    end
  end

  // Configuration outputs
  always_ff @(posedge core_clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
      cfg_commit <= 1'b0;
      cfg_discard <= 1'b0;
    end else begin
      cfg_valid <= payload_take;
      cfg_commit <= commit_wait & pool_empty;
      cfg_discard <= (consume & is_header)
                   | (packet_open & flush)
                   | (packet_open & word_valid & ~commit_wait & ~is_payload);
    end
  end

  always_ff @(posedge core_clk) begin
    if (payload_take) begin
      cfg_index <= word[53:48];
      cfg_value <= word[15:0];
    end
  end

endmodule
