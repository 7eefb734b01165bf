// CSI input registers and skid buffer
//
// Beats popped from the CSI FIFO while csi_ready was high land here one
// cycle later. The ready register falls early enough that every beat in
// flight (one in the input register and one popped under the old ready)
// still finds a free entry.
module csi_rx
  import bfw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                csi_valid,
  input  logic [BEAT_W-1:0]   csi_data,
  input  logic [TAG_W-1:0]    csi_tag,
  input  logic [STAMP_W-1:0]  csi_order,
  output logic                csi_ready,
  input  logic                csi_flush,

  output logic                beat_valid,
  output logic [BEAT_W-1:0]   beat_data,
  output logic [TAG_W-1:0]    beat_tag,
  output logic [STAMP_W-1:0]  beat_order,
  input  logic                beat_pop,
  output logic                flush
);

  localparam int DEPTH = 3;
  localparam int ENTRY_W = STAMP_W + TAG_W + BEAT_W;

  logic                      in_valid_q;
  logic [BEAT_W-1:0]         in_data_q;
  logic [TAG_W-1:0]          in_tag_q;
  logic [STAMP_W-1:0]        in_order_q;
  logic                      flush_q;
  logic                      ready_q;

  logic [DEPTH-1:0][ENTRY_W-1:0] entry_q;
  logic [ENTRY_W-1:0]        head_entry;
  logic [1:0]                write_ptr_q;
  logic [1:0]                read_ptr_q;
  logic [1:0]                count_q;

  logic                      push;
  logic                      pop;
  logic [2:0]                committed;
  logic [DEPTH-1:0]          entry_clk;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      in_valid_q <= csi_valid & ready_q;
      flush_q <= csi_flush;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= csi_data;
    in_tag_q <= csi_tag;
    in_order_q <= csi_order;
  end

  // Skid buffer
  assign push = in_valid_q & ~flush_q;
  assign pop = beat_pop & (count_q != 2'd0);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_ptr_q == 2'(k))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      entry_q[k] <= {in_order_q, in_tag_q, in_data_q};
    end
  end

  // A flush drops the beat in the input register and every beat held here,
  // because the FIFO clear behind them also zeroes the fronthaul count.
  always_ff @(posedge clk) begin
    if (!rst_n || flush_q) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      count_q <= 2'd0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == 2'(DEPTH - 1)) ? 2'd0 : write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == 2'(DEPTH - 1)) ? 2'd0 : read_ptr_q + 2'd1;
      end
      count_q <= count_q + {1'b0, push} - {1'b0, pop};
    end
  end

  // Ready from the counted round trip
  assign committed = {1'b0, count_q} + {2'd0, in_valid_q} + {2'd0, ready_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= committed < 3'(DEPTH);
    end
  end

  assign csi_ready = ready_q;
  assign beat_valid = count_q != 2'd0;
  assign head_entry = entry_q[read_ptr_q];
  assign beat_order = head_entry[ENTRY_W-1:BEAT_W+TAG_W];
  assign beat_tag = head_entry[BEAT_W+TAG_W-1:BEAT_W];
  assign beat_data = head_entry[BEAT_W-1:0];
  assign flush = flush_q;

endmodule
