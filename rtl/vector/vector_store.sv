// Vector store: assembles CSI beats into whole vectors and keeps them in nine
// single-port SRAMs, one per subband pair. A vector is written in eight
// consecutive cycles once all eight words are held and no job is owed the
// data that it would replace. A vector-ending beat also waits until the
// decoder has finished every group word that came before it. Between vector
// writes the port belongs to the stacker, which reads one macro at a time.
module vector_store
  import bfw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  input  logic [BEAT_W-1:0]    beat_data,
  input  logic [TAG_W-1:0]     beat_tag,
  input  logic [STAMP_W-1:0]   beat_order,
  output logic                 beat_pop,
  input  logic                 flush,
  input  logic                 grp_done,

  output logic [SUBBAND_W-1:0] pend_subband,
  input  logic                 owed,
  output logic                 retire,
  output logic [STAMP_W-1:0]   retired_count,

  input  logic [SUBBAND_W-1:0] complete_subband,
  output logic [UE_LAYERS-1:0] complete_row,

  output logic                 port_free,
  input  logic                 read_req,
  input  logic [3:0]           read_macro,
  input  logic [7:0]           read_addr,
  output logic [BEAT_W-1:0]    read_data [SUBBANDS/2]
);

  localparam int MACROS = SUBBANDS / 2;

  logic [SUBBAND_W-1:0]  tag_subband;
  logic [LAYER_W-1:0]    tag_layer;
  logic [WORD_W-1:0]     tag_word;

  logic                  open_q;
  logic [SUBBAND_W-1:0]  open_subband_q;
  logic [LAYER_W-1:0]    open_layer_q;
  logic [WORD_W-1:0]     next_word_q;
  logic [7:0][BEAT_W-1:0] word_q;

  logic                  pending_q;
  logic                  pending_aged_q;
  logic [SUBBAND_W-1:0]  pend_subband_q;
  logic [LAYER_W-1:0]    pend_layer_q;

  logic                  write_active_q;
  logic [WORD_W-1:0]     write_word_q;
  logic [STAMP_W-1:0]    retired_q;
  logic [UE_LAYERS-1:0]  complete_q [SUBBANDS];

  logic                  ram_we_q;
  logic [7:0]            ram_addr_q;
  logic [MACROS-1:0]     ram_ce_q;
  logic [BEAT_W-1:0]     ram_wdata_q;

  logic                  grp_done_q;
  logic [STAMP_W-1:0]    done_count_q;
  logic [STAMP_W-1:0]    order_margin;
  logic                  order_met;

  logic                  continues;
  logic                  store;
  logic                  finish;
  logic                  finish_valid;
  logic                  drop_last;
  logic                  write_start;
  logic                  write_now;
  logic [WORD_W-1:0]     write_word;
  logic [3:0]            pend_macro;
  logic [7:0]            word_clk;

  assign tag_subband = beat_tag[TAG_W-1:LAYER_W+WORD_W];
  assign tag_layer = beat_tag[LAYER_W+WORD_W-1:WORD_W];
  assign tag_word = beat_tag[WORD_W-1:0];

  // Finished group words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_done_q <= 1'b0;
    end else begin
      grp_done_q <= grp_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      done_count_q <= '0;
    end else if (grp_done_q) begin
      done_count_q <= done_count_q + 16'd1;
    end
  end

  assign order_margin = beat_order - done_count_q;
  assign order_met = (tag_word != 3'd7) | order_margin[STAMP_W-1] | (order_margin == 16'd0);

  // Beat acceptance
  assign beat_pop = beat_valid & ~pending_q & ~flush & order_met;
  assign continues = open_q
                   & (tag_word == next_word_q)
                   & (tag_subband == open_subband_q)
                   & (tag_layer == open_layer_q);
  assign store = beat_pop & ((tag_word == 3'd0) | continues);
  assign finish = beat_pop & continues & (tag_word == 3'd7);
  assign finish_valid = finish & (open_subband_q < 5'(SUBBANDS));
  assign drop_last = beat_pop & (tag_word == 3'd7) & ~continues;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      open_q <= 1'b0;
    end else if (beat_pop) begin
      open_q <= (tag_word == 3'd0) | (continues & (tag_word != 3'd7));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop && tag_word == 3'd0) begin
      open_subband_q <= tag_subband;
      open_layer_q <= tag_layer;
    end
    if (beat_pop) begin
      next_word_q <= tag_word + 3'd1;
    end
  end

  // A write reads word k in its k-th cycle, and the next vector's word k can
  // arrive no earlier, so one buffer serves both.
  for (genvar k = 0; k < 8; k++) begin : g_word
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((store & (tag_word == 3'(k))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk[k])
    );

    always_ff @(posedge word_clk[k]) begin
      word_q[k] <= beat_data;
    end
  end

  // Complete vector waiting for the port
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending_q <= 1'b0;
      pending_aged_q <= 1'b0;
    end else begin
      pending_q <= finish_valid | (pending_q & ~write_start);
      pending_aged_q <= pending_q & ~write_start;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      pend_subband_q <= open_subband_q;
      pend_layer_q <= open_layer_q;
    end
  end

  // The owed flag is looked up from pend_subband_q and registered, so the
  // write waits one cycle after the vector completes.
  assign write_start = pending_q & pending_aged_q & ~owed & ~write_active_q & ~flush;
  assign write_now = write_start | write_active_q;
  assign write_word = write_active_q ? write_word_q : 3'd0;
  assign pend_macro = 4'(pend_subband_q >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active_q <= 1'b0;
      write_word_q <= 3'd0;
    end else if (write_now) begin
      write_active_q <= write_word != 3'd7;
      write_word_q <= write_word + 3'd1;
    end
  end

  // Retired vector-ending beats
  assign retire = write_start | drop_last | (finish & ~finish_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      retired_q <= '0;
    end else if (retire) begin
      retired_q <= retired_q + 16'd1;
    end
  end

  // Complete bits
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBBANDS; s++) begin
      for (int l = 0; l < UE_LAYERS; l++) begin
        if (!rst_n) begin
          complete_q[s][l] <= 1'b0;
        end else if (write_start && pend_subband_q == 5'(s) && pend_layer_q == 4'(l)) begin
          complete_q[s][l] <= 1'b1;
        end
      end
    end
  end

  assign complete_row = (complete_subband < 5'(SUBBANDS)) ? complete_q[complete_subband] : '0;

  // Port registers shared by every macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce_q <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        ram_ce_q[m] <= write_now ? (pend_macro == 4'(m)) : (read_req & (read_macro == 4'(m)));
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_we_q <= write_now;
    ram_addr_q <= write_now ? {pend_subband_q[0], pend_layer_q, write_word} : read_addr;
    ram_wdata_q <= word_q[write_word];
  end

  // Macros, disabled during scan shift
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_sp_256x128 u_ram (
      .clk   (clk),
      .ce    (ram_ce_q[m] & ~scan_en),
      .we    (ram_we_q),
      .addr  (ram_addr_q),
      .wdata (ram_wdata_q),
      .rdata (read_data[m])
    );
  end

  assign port_free = ~write_now;
  assign pend_subband = pend_subband_q;
  assign retired_count = retired_q;

endmodule
