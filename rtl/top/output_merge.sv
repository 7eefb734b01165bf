// Return path of the four slices. A slice that requests is granted a whole
// subband's return when the normalizer has a free buffer (two credits at reset,
// one back per ret_free pulse) and no other return is on the bus. Requests are
// served in round-robin order. The merged bus is a plain AND-OR mux between
// registered partition ports, and the weights leave through weight_buffer.
module output_merge
  import bfw_pkg::*;
(
  input  logic                core_clk,
  input  logic                reset,
  input  logic                weight_clear_n,
  input  logic                scan_en,

  input  logic [SLICES-1:0]   slice_ret_req,
  output logic [SLICES-1:0]   slice_ret_grant,
  input  logic [SLICES-1:0]   slice_ret_valid,
  input  logic [BEAT_W-1:0]   slice_ret_data [SLICES],

  output logic                ret_valid,
  output logic [BEAT_W-1:0]   ret_data,
  input  logic                ret_free,

  input  logic                norm_valid,
  input  logic [BEAT_W-1:0]   norm_data,
  input  logic [HEADER_W-1:0] norm_header,
  input  logic [JOB_W-1:0]    norm_job,
  output logic                norm_ready,

  output logic                wgt_valid,
  output logic [BEAT_W-1:0]   wgt_data,
  output logic [HEADER_W-1:0] wgt_header,
  input  logic                wgt_ready,

  output logic                job_done,
  output logic [JOB_W-1:0]    job_done_id
);

  localparam int CREDITS = 2;
  localparam int BEAT_COUNT_W = 7;

  logic [1:0]              credits;
  logic                    busy;
  logic [SLICES-1:0]       select;
  logic [BEAT_COUNT_W-1:0] beat_count;
  logic [SLICE_W-1:0]      last_slice;
  logic                    grant;
  logic [SLICE_W-1:0]      grant_slice;
  logic                    last_beat;

  // Round-robin choice, starting after the slice granted last
  always_comb begin
    grant_slice = last_slice;
    for (int step = SLICES; step >= 1; step--) begin
      if (slice_ret_req[SLICE_W'(last_slice + SLICE_W'(step))]) begin
        grant_slice = SLICE_W'(last_slice + SLICE_W'(step));
      end
    end
  end

  assign grant = ~busy & (credits != '0) & (slice_ret_req != '0);

  // Return bus
  always_comb begin
    ret_valid = 1'b0;
    ret_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      ret_valid = ret_valid | (slice_ret_valid[s] & select[s]);
      ret_data = ret_data | (slice_ret_data[s] & {BEAT_W{slice_ret_valid[s] & select[s]}});
    end
  end

  assign last_beat = ret_valid & (beat_count == BEAT_COUNT_W'(RET_BEATS - 1));

  // Grant and return state
  always_ff @(posedge core_clk) begin
    if (reset) begin
      credits <= 2'(CREDITS);
      busy <= 1'b0;
      select <= '0;
      beat_count <= '0;
      last_slice <= SLICE_W'(SLICES - 1);
      slice_ret_grant <= '0;
    end else begin
      credits <= credits + 2'(ret_free) - 2'(grant);
      slice_ret_grant <= '0;
      if (grant) begin
        busy <= 1'b1;
        select <= SLICES'(1) << grant_slice;
        beat_count <= '0;
        last_slice <= grant_slice;
        slice_ret_grant[grant_slice] <= 1'b1;
      end else if (last_beat) begin
        busy <= 1'b0;
      end else if (ret_valid) begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  // Weight output
  weight_buffer u_weight_buffer (
    .core_clk     (core_clk),
    .reset        (reset),
    .weight_clear_n (weight_clear_n),
    .scan_en      (scan_en),
    .in_valid     (norm_valid),
    .in_data      (norm_data),
    .in_header    (norm_header),
    .in_job       (norm_job),
    .in_ready     (norm_ready),
    .wgt_valid    (wgt_valid),
    .wgt_data     (wgt_data),
    .wgt_header   (wgt_header),
    .wgt_ready    (wgt_ready),
    .job_done     (job_done),
    .job_done_id  (job_done_id)
  );

endmodule
