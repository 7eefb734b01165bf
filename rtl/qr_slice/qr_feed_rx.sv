// Feed receiver: writes each subband's 82 beats into the loading bank
// The header and lambda beats go to spare words of the bank (81 and 80), so the
// sequencer reads them when the bank's turn comes. Matrix beat b lands at address b
// of both macros, which is column b / 10 and row quad b % 10. The peak of each
// column part is taken on the way in, for the first growth bounds.
module qr_feed_rx
  import bfw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  feed_valid,
  input  logic [BEAT_W-1:0]     feed_data,
  output logic                  load_wen,
  output logic                  load_bank,
  output logic [6:0]            load_addr,
  output logic [BEAT_W-1:0]     load_wdata,
  output logic                  load_done,
  output logic                  load_done_bank,
  output logic [7:0][1:0][15:0] peak
);

  localparam logic [6:0] LAMBDA_ADDR = 7'd80;
  localparam logic [6:0] HEADER_ADDR = 7'd81;

  logic              valid_q;
  logic [BEAT_W-1:0] data_q;
  logic [6:0]        beat_q;
  logic [2:0]        column_q;
  logic [3:0]        quad_q;
  logic              bank_q;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= feed_valid;
  end

  always_ff @(posedge clk) begin
    data_q <= feed_data;
  end

  // beat count and loading bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= '0;
      column_q <= '0;
      quad_q <= '0;
      bank_q <= 1'b0;
    end else if (valid_q) begin
      if (beat_q == 7'(FEED_BEATS - 1)) begin
        beat_q <= '0;
        bank_q <= ~bank_q;
      end else begin
        beat_q <= beat_q + 7'd1;
      end
      if (beat_q >= 7'd2) begin
        if (quad_q == 4'd9) begin
          quad_q <= '0;
          column_q <= column_q + 3'd1;
        end else begin
          quad_q <= quad_q + 4'd1;
        end
      end
    end
  end

  // bank write
  always_comb begin
    load_wen = valid_q;
    load_bank = bank_q;
    load_wdata = data_q;
    if (beat_q == 7'd0)
      load_addr = HEADER_ADDR;
    else if (beat_q == 7'd1)
      load_addr = LAMBDA_ADDR;
    else
      load_addr = beat_q - 7'd2;
  end

  // column peaks, three stages behind the write
  function automatic logic [15:0] magnitude(logic [15:0] x);
    return x[15] ? 16'(-x) : x;
  endfunction

  function automatic logic [15:0] larger(logic [15:0] a, logic [15:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [3:0][15:0] pair_peak;
  logic             peak_valid;
  logic             peak_first;
  logic [2:0]       peak_column;
  logic             peak_part;
  logic [1:0]       done_q;
  logic [1:0]       done_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      done_q <= 1'b0;
      load_done <= 1'b0;
    end else begin
      peak_valid <= valid_q && beat_q >= 7'd2;
      done_q <= {done_q[0], valid_q && beat_q == 7'(FEED_BEATS - 1)};
      load_done <= done_q[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      pair_peak[i] <= larger(magnitude(data_q[32*i+16 +: 16]), magnitude(data_q[32*i +: 16]));
    peak_first <= beat_q == 7'd2;
    peak_column <= column_q;
    peak_part <= quad_q >= 4'd2;
    done_bank_q <= {done_bank_q[0], bank_q};
    load_done_bank <= done_bank_q[1];
  end

  logic [15:0] beat_peak;
  logic        beat_valid;
  logic        beat_first;
  logic [2:0]  beat_column;
  logic        beat_part;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= peak_valid;
  end

  always_ff @(posedge clk) begin
    beat_peak <= larger(larger(pair_peak[0], pair_peak[1]), larger(pair_peak[2], pair_peak[3]));
    beat_first <= peak_first;
    beat_column <= peak_column;
    beat_part <= peak_part;
  end

  // A new feed clears the peaks at its first matrix beat, after the sequencer has
  // taken those of the feed before.
  for (genvar c = 0; c < 8; c++) begin : g_column
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic hit;
      assign hit = beat_column == 3'(c) && beat_part == 1'(part);

      qr_gated_register #(.W(16)) u_peak (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (beat_valid && (hit || beat_first) && (beat_first || beat_peak > peak[c][part])),
        .d       ((hit && rst_n) ? beat_peak : 16'd0),
        .q       (peak[c][part])
      );
    end
  end

endmodule
