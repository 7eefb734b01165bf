// QR slice partition: feed receiver, working matrix, sequencer with its lanes, return
module qr_slice
  import bfw_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         feed_valid,
  input  logic [BEAT_W-1:0]            feed_data,
  output logic                         feed_free,
  output logic                         ret_req,
  input  logic                         ret_grant,
  output logic                         ret_valid,
  output logic [BEAT_W-1:0]            ret_data
);

  // chains are stitched in layout
  assign scan_out = '0;

  // reset input register
  logic rst_n;
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  logic                  load_wen;
  logic                  load_bank;
  logic [6:0]            load_addr;
  logic [BEAT_W-1:0]     load_wdata;
  logic                  load_done;
  logic                  load_done_bank;
  logic [7:0][1:0][15:0] feed_peak;

  logic                  compute_bank;
  logic [1:0]            compute_wen;
  logic [1:0][6:0]       compute_waddr;
  logic [1:0][63:0]      compute_wdata;
  logic [1:0]            compute_ren;
  logic [1:0][6:0]       compute_raddr;
  logic [1:0][63:0]      compute_rdata;

  logic                  result_done;
  logic                  result_bank;
  logic                  return_bank;
  logic                  return_ren;
  logic [1:0][6:0]       return_raddr;
  logic [1:0][63:0]      return_rdata;

  qr_feed_rx u_feed_rx (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .feed_valid     (feed_valid),
    .feed_data      (feed_data),
    .load_wen       (load_wen),
    .load_bank      (load_bank),
    .load_addr      (load_addr),
    .load_wdata     (load_wdata),
    .load_done      (load_done),
    .load_done_bank (load_done_bank),
    .peak           (feed_peak)
  );

  // SRAM enables are held low in shift only; test_mode alone leaves them free
  qr_matrix_store u_matrix_store (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .load_wen      (load_wen),
    .load_bank     (load_bank),
    .load_addr     (load_addr),
    .load_wdata    (load_wdata),
    .compute_bank  (compute_bank),
    .compute_wen   (compute_wen),
    .compute_waddr (compute_waddr),
    .compute_wdata (compute_wdata),
    .compute_ren   (compute_ren),
    .compute_raddr (compute_raddr),
    .compute_rdata (compute_rdata),
    .return_bank   (return_bank),
    .return_ren    (return_ren),
    .return_raddr  (return_raddr),
    .return_rdata  (return_rdata)
  );

  qr_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load_done      (load_done),
    .load_done_bank (load_done_bank),
    .feed_peak      (feed_peak),
    .compute_bank   (compute_bank),
    .compute_wen    (compute_wen),
    .compute_waddr  (compute_waddr),
    .compute_wdata  (compute_wdata),
    .compute_ren    (compute_ren),
    .compute_raddr  (compute_raddr),
    .compute_rdata  (compute_rdata),
    .result_done    (result_done),
    .result_bank    (result_bank)
  );

  qr_return_tx u_return_tx (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ret_grant    (ret_grant),
    .ret_req      (ret_req),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .feed_free    (feed_free),
    .result_done  (result_done),
    .result_bank  (result_bank),
    .return_bank  (return_bank),
    .return_ren   (return_ren),
    .return_raddr (return_raddr),
    .return_rdata (return_rdata)
  );

endmodule
