// Vector partition: CSI store, job table, stacker and normalizer
module vector_partition
  import bfw_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [VECTOR_SCAN_CHAINS-1:0] scan_in,
  output logic [VECTOR_SCAN_CHAINS-1:0] scan_out,

  input  logic                          csi_valid,
  input  logic [BEAT_W-1:0]             csi_data,
  input  logic [TAG_W-1:0]              csi_tag,
  input  logic [STAMP_W-1:0]            csi_order,
  output logic                          csi_ready,
  input  logic                          csi_flush,
  input  logic                          grp_done,

  input  logic                          cfg_valid,
  input  logic [CFG_INDEX_W-1:0]        cfg_index,
  input  logic [CFG_VALUE_W-1:0]        cfg_value,
  input  logic                          cfg_commit,
  input  logic                          cfg_discard,

  input  logic                          job_valid,
  input  logic [JOB_W-1:0]              job_id,
  input  logic [SUBBAND_W-1:0]          job_subband,
  input  logic [N_W-1:0]                job_n,
  input  logic [4*MAX_LAYERS-1:0]       job_layers,
  input  logic [STAMP_W-1:0]            job_stamp,
  output logic                          job_drop,
  output logic [JOB_W-1:0]              job_drop_id,

  output logic                          feed_req,
  input  logic                          feed_grant,
  input  logic [SLICE_W-1:0]            feed_grant_slice,
  output logic [SLICES-1:0]             feed_valid,
  output logic [BEAT_W-1:0]             feed_data,

  input  logic                          ret_valid,
  input  logic [BEAT_W-1:0]             ret_data,
  output logic                          ret_free,

  output logic                          wgt_valid,
  output logic [BEAT_W-1:0]             wgt_data,
  output logic [HEADER_W-1:0]           wgt_header,
  output logic [JOB_W-1:0]              wgt_job,
  input  logic                          wgt_ready
);

  logic                    rst_n;

  logic                    beat_valid;
  logic [BEAT_W-1:0]       beat_data;
  logic [TAG_W-1:0]        beat_tag;
  logic [STAMP_W-1:0]      beat_order;
  logic                    beat_pop;
  logic                    flush;

  logic [SUBBAND_W-1:0]    pend_subband;
  logic                    owed;
  logic                    retire;
  logic [STAMP_W-1:0]      retired_count;
  logic [SUBBAND_W-1:0]    complete_subband;
  logic [UE_LAYERS-1:0]    complete_row;
  logic                    port_free;
  logic                    read_req;
  logic [3:0]              read_macro;
  logic [7:0]              read_addr;
  logic [BEAT_W-1:0]       read_data [SUBBANDS/2];

  logic                    head_ready;
  logic [JOB_W-1:0]        head_id;
  logic [SUBBAND_W-1:0]    head_subband;
  logic [N_W-1:0]          head_n;
  logic [4*MAX_LAYERS-1:0] head_layers;
  logic                    head_take;
  logic                    stacked_set;
  logic [JOB_W-1:0]        stacked_id;
  logic                    drop_clear;
  logic [JOB_W-1:0]        drop_id;
  logic                    done_clear;
  logic [JOB_W-1:0]        done_id;
  logic                    lookup_req;
  logic [JOB_W-1:0]        lookup_id;
  logic [4*MAX_LAYERS-1:0] lookup_layers;

  logic [LAYER_W-1:0]      lambda_layer;
  logic [CFG_VALUE_W-1:0]  lambda_value;
  logic [LAYER_W-1:0]      power_layer;
  logic [CFG_VALUE_W-1:0]  power_value;
  logic [4:0]              pa_port;
  logic [CFG_VALUE_W-1:0]  pa_value;

  // Reset register; the top delivers core_rst_n already synchronized
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Scan chains are stitched in layout
  assign scan_out = '0;

  csi_rx u_csi_rx (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .csi_valid  (csi_valid),
    .csi_data   (csi_data),
    .csi_tag    (csi_tag),
    .csi_order  (csi_order),
    .csi_ready  (csi_ready),
    .csi_flush  (csi_flush),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_tag   (beat_tag),
    .beat_order (beat_order),
    .beat_pop   (beat_pop),
    .flush      (flush)
  );

  vector_store u_store (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_tag         (beat_tag),
    .beat_order       (beat_order),
    .beat_pop         (beat_pop),
    .flush            (flush),
    .grp_done         (grp_done),
    .pend_subband     (pend_subband),
    .owed             (owed),
    .retire           (retire),
    .retired_count    (retired_count),
    .complete_subband (complete_subband),
    .complete_row     (complete_row),
    .port_free        (port_free),
    .read_req         (read_req),
    .read_macro       (read_macro),
    .read_addr        (read_addr),
    .read_data        (read_data)
  );

  job_table u_jobs (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .job_valid     (job_valid),
    .job_id        (job_id),
    .job_subband   (job_subband),
    .job_n         (job_n),
    .job_layers    (job_layers),
    .job_stamp     (job_stamp),
    .retire        (retire),
    .retired_count (retired_count),
    .flush         (flush),
    .pend_subband  (pend_subband),
    .owed          (owed),
    .head_ready    (head_ready),
    .head_id       (head_id),
    .head_subband  (head_subband),
    .head_n        (head_n),
    .head_layers   (head_layers),
    .head_take     (head_take),
    .stacked_set   (stacked_set),
    .stacked_id    (stacked_id),
    .drop_clear    (drop_clear),
    .drop_id       (drop_id),
    .done_clear    (done_clear),
    .done_id       (done_id),
    .lookup_req    (lookup_req),
    .lookup_id     (lookup_id),
    .lookup_layers (lookup_layers)
  );

  table_regs u_tables (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_index    (cfg_index),
    .cfg_value    (cfg_value),
    .cfg_commit   (cfg_commit),
    .cfg_discard  (cfg_discard),
    .lambda_layer (lambda_layer),
    .lambda_value (lambda_value),
    .power_layer  (power_layer),
    .power_value  (power_value),
    .pa_port      (pa_port),
    .pa_value     (pa_value)
  );

  stacker u_stacker (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_ready       (head_ready),
    .head_id          (head_id),
    .head_subband     (head_subband),
    .head_n           (head_n),
    .head_layers      (head_layers),
    .head_take        (head_take),
    .complete_subband (complete_subband),
    .complete_row     (complete_row),
    .lambda_layer     (lambda_layer),
    .lambda_value     (lambda_value),
    .stacked_set      (stacked_set),
    .stacked_id       (stacked_id),
    .drop_clear       (drop_clear),
    .drop_id          (drop_id),
    .job_drop         (job_drop),
    .job_drop_id      (job_drop_id),
    .feed_req         (feed_req),
    .feed_grant       (feed_grant),
    .feed_grant_slice (feed_grant_slice),
    .feed_valid       (feed_valid),
    .feed_data        (feed_data),
    .port_free        (port_free),
    .read_req         (read_req),
    .read_macro       (read_macro),
    .read_addr        (read_addr),
    .read_data        (read_data)
  );

  normalizer u_normalizer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ret_free      (ret_free),
    .wgt_valid     (wgt_valid),
    .wgt_data      (wgt_data),
    .wgt_header    (wgt_header),
    .wgt_job       (wgt_job),
    .wgt_ready     (wgt_ready),
    .lookup_req    (lookup_req),
    .lookup_id     (lookup_id),
    .lookup_layers (lookup_layers),
    .power_layer   (power_layer),
    .power_value   (power_value),
    .pa_port       (pa_port),
    .pa_value      (pa_value),
    .done_clear    (done_clear),
    .done_id       (done_id)
  );

endmodule
