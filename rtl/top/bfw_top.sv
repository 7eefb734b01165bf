// Top level of the beamforming-weight engine: the fronthaul FIFOs with their
// clear handshake, the group decoder and dispatcher, the return merge and
// weight output, the reset synchronizers, and the five partitions.
module bfw_top
  import bfw_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   fh_clk,
  input  logic                   core_rst_n,
  input  logic                   fh_rst_n,

  input  logic                   csi_valid,
  input  logic [BEAT_W-1:0]      csi_data,
  input  logic [TAG_W-1:0]       csi_tag,
  output logic                   csi_ready,

  input  logic                   grp_valid,
  input  logic [GRP_W-1:0]       grp_data,
  output logic                   grp_ready,

  output logic                   wgt_valid,
  output logic [BEAT_W-1:0]      wgt_data,
  output logic [HEADER_W-1:0]    wgt_header,
  input  logic                   wgt_ready,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CSI_ENTRY_W = STAMP_W + TAG_W + BEAT_W;
  localparam int GRP_ENTRY_W = STAMP_W + GRP_W;
  localparam int FIFO_ADDR_W = 3;
  localparam int RESET_OUTPUTS = SLICES + 2;
  localparam int TOP_RESET = SLICES + 1;
  localparam int VECTOR_RESET = SLICES;
  localparam int VECTOR_SCAN_BASE = SLICES * SLICE_SCAN_CHAINS;
  localparam int TOP_SCAN_BASE = VECTOR_SCAN_BASE + VECTOR_SCAN_CHAINS;

  // Resets
  logic                     fh_rst_sync_n;
  logic                     core_rst_sync_n;
  logic [RESET_OUTPUTS-1:0] partition_rst_n;
  logic                     top_reset;
  logic                     port_clear_n;

  reset_sync u_fh_reset_sync (
    .clk        (fh_clk),
    .rst_n      (fh_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fh_rst_sync_n)
  );

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_pipeline #(.OUTPUTS(RESET_OUTPUTS)) u_core_reset_pipeline (
    .clk        (core_clk),
    .rst_sync_n (core_rst_sync_n),
    .rst_n      (partition_rst_n)
  );

  assign top_reset = ~partition_rst_n[TOP_RESET];
  assign port_clear_n = core_rst_n & fh_rst_n;

  // FIFO clear handshake
  logic write_clear;
  logic write_hold;
  logic read_clear;
  logic read_hold;
  logic flush;
  logic csi_read_pointer_zero;
  logic grp_read_pointer_zero;
  logic csi_write_pointer_zero;
  logic grp_write_pointer_zero;

  fifo_clear u_fifo_clear (
    .fh_clk              (fh_clk),
    .fh_reset            (~fh_rst_sync_n),
    .read_pointers_zero  (csi_read_pointer_zero & grp_read_pointer_zero),
    .write_clear         (write_clear),
    .write_hold          (write_hold),
    .core_clk            (core_clk),
    .core_reset          (~core_rst_sync_n),
    .write_pointers_zero (csi_write_pointer_zero & grp_write_pointer_zero),
    .read_clear          (read_clear),
    .read_hold           (read_hold),
    .flush               (flush)
  );

  // Fronthaul inputs
  logic                   csi_space;
  logic                   csi_write;
  logic [CSI_ENTRY_W-1:0] csi_entry;
  logic                   grp_space;
  logic                   grp_write;
  logic [GRP_ENTRY_W-1:0] grp_entry;

  fronthaul_input u_fronthaul_input (
    .fh_clk       (fh_clk),
    .port_clear_n (port_clear_n),
    .write_hold   (write_hold),
    .write_clear  (write_clear),
    .csi_valid    (csi_valid),
    .csi_data     (csi_data),
    .csi_tag      (csi_tag),
    .csi_ready    (csi_ready),
    .grp_valid    (grp_valid),
    .grp_data     (grp_data),
    .grp_ready    (grp_ready),
    .csi_space    (csi_space),
    .csi_write    (csi_write),
    .csi_entry    (csi_entry),
    .grp_space    (grp_space),
    .grp_write    (grp_write),
    .grp_entry    (grp_entry)
  );

  // CSI FIFO
  logic                   csi_fifo_valid;
  logic [CSI_ENTRY_W-1:0] csi_fifo_entry;
  logic                   csi_fifo_pop;
  logic                   csi_head_valid;
  logic [CSI_ENTRY_W-1:0] csi_head_entry;
  logic                   csi_pop;
  logic                   vector_csi_ready;

  async_fifo #(.WIDTH(CSI_ENTRY_W), .ADDR_W(FIFO_ADDR_W)) u_csi_fifo (
    .write_clk          (fh_clk),
    .write_clear        (write_clear),
    .write_enable       (csi_write),
    .write_data         (csi_entry),
    .write_space        (csi_space),
    .read_pointer_zero  (csi_read_pointer_zero),
    .read_clk           (core_clk),
    .read_clear         (read_clear),
    .read_pop           (csi_fifo_pop),
    .read_valid         (csi_fifo_valid),
    .read_data          (csi_fifo_entry),
    .write_pointer_zero (csi_write_pointer_zero),
    .scan_en            (scan_en)
  );

  fifo_head #(.WIDTH(CSI_ENTRY_W)) u_csi_head (
    .clk        (core_clk),
    .reset      (top_reset),
    .clear      (read_clear),
    .hold       (read_hold),
    .fifo_valid (csi_fifo_valid),
    .fifo_data  (csi_fifo_entry),
    .fifo_pop   (csi_fifo_pop),
    .head_valid (csi_head_valid),
    .head_data  (csi_head_entry),
    .head_pop   (csi_pop)
  );

  assign csi_pop = csi_head_valid & vector_csi_ready;

  // Group FIFO
  logic                   grp_fifo_valid;
  logic [GRP_ENTRY_W-1:0] grp_fifo_entry;
  logic                   grp_fifo_pop;
  logic                   grp_head_valid;
  logic [GRP_ENTRY_W-1:0] grp_head_entry;
  logic                   grp_pop;

  async_fifo #(.WIDTH(GRP_ENTRY_W), .ADDR_W(FIFO_ADDR_W)) u_grp_fifo (
    .write_clk          (fh_clk),
    .write_clear        (write_clear),
    .write_enable       (grp_write),
    .write_data         (grp_entry),
    .write_space        (grp_space),
    .read_pointer_zero  (grp_read_pointer_zero),
    .read_clk           (core_clk),
    .read_clear         (read_clear),
    .read_pop           (grp_fifo_pop),
    .read_valid         (grp_fifo_valid),
    .read_data          (grp_fifo_entry),
    .write_pointer_zero (grp_write_pointer_zero),
    .scan_en            (scan_en)
  );

  fifo_head #(.WIDTH(GRP_ENTRY_W)) u_grp_head (
    .clk        (core_clk),
    .reset      (top_reset),
    .clear      (read_clear),
    .hold       (read_hold),
    .fifo_valid (grp_fifo_valid),
    .fifo_data  (grp_fifo_entry),
    .fifo_pop   (grp_fifo_pop),
    .head_valid (grp_head_valid),
    .head_data  (grp_head_entry),
    .head_pop   (grp_pop)
  );

  // CSI flush toward the vector partition
  logic csi_flush;

  always_ff @(posedge core_clk) begin
    if (top_reset) begin
      csi_flush <= 1'b0;
    end else begin
      csi_flush <= flush;
    end
  end

  // Decoder
  logic                    decision_valid;
  logic [SUBBAND_W-1:0]    decision_subband;
  logic [N_W-1:0]          decision_n;
  logic [4*MAX_LAYERS-1:0] decision_layers;
  logic [STAMP_W-1:0]      decision_stamp;
  logic                    id_available;
  logic                    pool_empty;
  logic                    cfg_valid;
  logic [CFG_INDEX_W-1:0]  cfg_index;
  logic [CFG_VALUE_W-1:0]  cfg_value;
  logic                    cfg_commit;
  logic                    cfg_discard;
  logic                    grp_done;

  cfg_decoder u_cfg_decoder (
    .core_clk         (core_clk),
    .reset            (top_reset),
    .grp_valid        (grp_head_valid),
    .grp_entry        (grp_head_entry),
    .grp_pop          (grp_pop),
    .flush            (flush),
    .id_available     (id_available),
    .pool_empty       (pool_empty),
    .decision_valid   (decision_valid),
    .decision_subband (decision_subband),
    .decision_n       (decision_n),
    .decision_layers  (decision_layers),
    .decision_stamp   (decision_stamp),
    .cfg_valid        (cfg_valid),
    .cfg_index        (cfg_index),
    .cfg_value        (cfg_value),
    .cfg_commit       (cfg_commit),
    .cfg_discard      (cfg_discard),
    .grp_done         (grp_done)
  );

  // Dispatcher
  logic                    job_valid;
  logic [JOB_W-1:0]        job_id;
  logic [SUBBAND_W-1:0]    job_subband;
  logic [N_W-1:0]          job_n;
  logic [4*MAX_LAYERS-1:0] job_layers;
  logic [STAMP_W-1:0]      job_stamp;
  logic                    job_drop;
  logic [JOB_W-1:0]        job_drop_id;
  logic                    job_done;
  logic [JOB_W-1:0]        job_done_id;
  logic                    feed_req;
  logic [SLICES-1:0]       feed_free;
  logic                    feed_grant;
  logic [SLICE_W-1:0]      feed_grant_slice;

  dispatcher u_dispatcher (
    .core_clk         (core_clk),
    .reset            (top_reset),
    .decision_valid   (decision_valid),
    .decision_subband (decision_subband),
    .decision_n       (decision_n),
    .decision_layers  (decision_layers),
    .decision_stamp   (decision_stamp),
    .id_available     (id_available),
    .pool_empty       (pool_empty),
    .job_valid        (job_valid),
    .job_id           (job_id),
    .job_subband      (job_subband),
    .job_n            (job_n),
    .job_layers       (job_layers),
    .job_stamp        (job_stamp),
    .job_drop         (job_drop),
    .job_drop_id      (job_drop_id),
    .job_done         (job_done),
    .job_done_id      (job_done_id),
    .feed_req         (feed_req),
    .feed_free        (feed_free),
    .feed_grant       (feed_grant),
    .feed_grant_slice (feed_grant_slice)
  );

  // Return merge and weight output
  logic [SLICES-1:0]   slice_ret_req;
  logic [SLICES-1:0]   slice_ret_grant;
  logic [SLICES-1:0]   slice_ret_valid;
  logic [BEAT_W-1:0]   slice_ret_data [SLICES];
  logic                ret_valid;
  logic [BEAT_W-1:0]   ret_data;
  logic                ret_free;
  logic                norm_valid;
  logic [BEAT_W-1:0]   norm_data;
  logic [HEADER_W-1:0] norm_header;
  logic [JOB_W-1:0]    norm_job;
  logic                norm_ready;

  output_merge u_output_merge (
    .core_clk        (core_clk),
    .reset           (top_reset),
    .weight_clear_n  (core_rst_n),
    .scan_en         (scan_en),
    .slice_ret_req   (slice_ret_req),
    .slice_ret_grant (slice_ret_grant),
    .slice_ret_valid (slice_ret_valid),
    .slice_ret_data  (slice_ret_data),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .ret_free        (ret_free),
    .norm_valid      (norm_valid),
    .norm_data       (norm_data),
    .norm_header     (norm_header),
    .norm_job        (norm_job),
    .norm_ready      (norm_ready),
    .wgt_valid       (wgt_valid),
    .wgt_data        (wgt_data),
    .wgt_header      (wgt_header),
    .wgt_ready       (wgt_ready),
    .job_done        (job_done),
    .job_done_id     (job_done_id)
  );

  // Vector partition
  logic [SLICES-1:0] feed_valid;
  logic [BEAT_W-1:0] feed_data;

  vector_partition u_vector (
    .core_clk         (core_clk),
    .core_rst_n       (partition_rst_n[VECTOR_RESET]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[VECTOR_SCAN_BASE +: VECTOR_SCAN_CHAINS]),
    .scan_out         (scan_out[VECTOR_SCAN_BASE +: VECTOR_SCAN_CHAINS]),
    .csi_valid        (csi_pop),
    .csi_data         (csi_head_entry[BEAT_W-1:0]),
    .csi_tag          (csi_head_entry[TAG_W+BEAT_W-1:BEAT_W]),
    .csi_order        (csi_head_entry[CSI_ENTRY_W-1:TAG_W+BEAT_W]),
    .csi_ready        (vector_csi_ready),
    .csi_flush        (csi_flush),
    .cfg_valid        (cfg_valid),
    .cfg_index        (cfg_index),
    .cfg_value        (cfg_value),
    .cfg_commit       (cfg_commit),
    .cfg_discard      (cfg_discard),
    .grp_done         (grp_done),
    .job_valid        (job_valid),
    .job_id           (job_id),
    .job_subband      (job_subband),
    .job_n            (job_n),
    .job_layers       (job_layers),
    .job_stamp        (job_stamp),
    .job_drop         (job_drop),
    .job_drop_id      (job_drop_id),
    .feed_req         (feed_req),
    .feed_grant       (feed_grant),
    .feed_grant_slice (feed_grant_slice),
    .feed_valid       (feed_valid),
    .feed_data        (feed_data),
    .ret_valid        (ret_valid),
    .ret_data         (ret_data),
    .ret_free         (ret_free),
    .wgt_valid        (norm_valid),
    .wgt_data         (norm_data),
    .wgt_header       (norm_header),
    .wgt_job          (norm_job),
    .wgt_ready        (norm_ready)
  );

  // QR slices
  qr_slice u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0 +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[0 +: SLICE_SCAN_CHAINS]),
    .feed_valid (feed_valid[0]),
    .feed_data  (feed_data),
    .feed_free  (feed_free[0]),
    .ret_req    (slice_ret_req[0]),
    .ret_grant  (slice_ret_grant[0]),
    .ret_valid  (slice_ret_valid[0]),
    .ret_data   (slice_ret_data[0])
  );

  qr_slice u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .feed_valid (feed_valid[1]),
    .feed_data  (feed_data),
    .feed_free  (feed_free[1]),
    .ret_req    (slice_ret_req[1]),
    .ret_grant  (slice_ret_grant[1]),
    .ret_valid  (slice_ret_valid[1]),
    .ret_data   (slice_ret_data[1])
  );

  qr_slice u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .feed_valid (feed_valid[2]),
    .feed_data  (feed_data),
    .feed_free  (feed_free[2]),
    .ret_req    (slice_ret_req[2]),
    .ret_grant  (slice_ret_grant[2]),
    .ret_valid  (slice_ret_valid[2]),
    .ret_data   (slice_ret_data[2])
  );

  qr_slice u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .feed_valid (feed_valid[3]),
    .feed_data  (feed_data),
    .feed_free  (feed_free[3]),
    .ret_req    (slice_ret_req[3]),
    .ret_grant  (slice_ret_grant[3]),
    .ret_valid  (slice_ret_valid[3]),
    .ret_data   (slice_ret_data[3])
  );

  // The top's own chains are stitched by the layout flow.
  assign scan_out[TOP_SCAN_BASE +: TOP_SCAN_CHAINS] = '0;

endmodule
