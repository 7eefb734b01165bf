// Job id pool and slice choice. Each accepted decision takes the lowest free
// id of 18 and goes to the vector partition at once. Feed requests are counted,
// and each is granted to the slice with the most free matrix banks, the lowest
// index on a tie. Ids return when a job's last weight beat leaves the top or
// the vector partition drops the job.
module dispatcher
  import bfw_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    reset,

  input  logic                    decision_valid,
  input  logic [SUBBAND_W-1:0]    decision_subband,
  input  logic [N_W-1:0]          decision_n,
  input  logic [4*MAX_LAYERS-1:0] decision_layers,
  input  logic [STAMP_W-1:0]      decision_stamp,
  output logic                    id_available,
  output logic                    pool_empty,

  output logic                    job_valid,
  output logic [JOB_W-1:0]        job_id,
  output logic [SUBBAND_W-1:0]    job_subband,
  output logic [N_W-1:0]          job_n,
  output logic [4*MAX_LAYERS-1:0] job_layers,
  output logic [STAMP_W-1:0]      job_stamp,

  input  logic                    job_drop,
  input  logic [JOB_W-1:0]        job_drop_id,
  input  logic                    job_done,
  input  logic [JOB_W-1:0]        job_done_id,

  input  logic                    feed_req,
  input  logic [SLICES-1:0]       feed_free,
  output logic                    feed_grant,
  output logic [SLICE_W-1:0]      feed_grant_slice
);

  localparam int BANKS = 2;

  logic [JOBS-1:0]  free_ids;
  logic [JOBS-1:0]  taken;
  logic [JOBS-1:0]  returned;
  logic [JOB_W-1:0] lowest_free;

  // Job id pool
  always_comb begin
    lowest_free = '0;
    for (int i = JOBS - 1; i >= 0; i--) begin
      if (free_ids[i]) begin
        lowest_free = JOB_W'(i);
      end
    end
  end

  always_comb begin
    taken = '0;
    returned = '0;
    for (int i = 0; i < JOBS; i++) begin
      taken[i] = decision_valid & (lowest_free == JOB_W'(i));
      returned[i] = (job_drop & (job_drop_id == JOB_W'(i))) | (job_done & (job_done_id == JOB_W'(i)));
    end
  end

  // The pool flags are registered from the next pool, so that the decoder's
  // read path starts at a flop.
  logic [JOBS-1:0] free_next;

  assign free_next = (free_ids & ~taken) | returned;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      free_ids <= '1;
      id_available <= 1'b1;
      pool_empty <= 1'b1;
    end else begin
      free_ids <= free_next;
      id_available <= free_next != '0;
      pool_empty <= free_next == '1;
    end
  end

  // Job to the vector partition
  always_ff @(posedge core_clk) begin
    if (reset) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= decision_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (decision_valid) begin
      job_id <= lowest_free;
      job_subband <= decision_subband;
      job_n <= decision_n;
      job_layers <= decision_layers;
      job_stamp <= decision_stamp;
    end
  end

  // Feed requests and free banks
  logic [JOB_W-1:0]       request_count;
  logic [1:0]             free_banks [SLICES];
  logic                   any_two;
  logic                   any_one;
  logic [SLICE_W-1:0]     first_two;
  logic [SLICE_W-1:0]     first_one;
  logic                   grant;
  logic [SLICE_W-1:0]     grant_slice;

  always_comb begin
    any_two = 1'b0;
    any_one = 1'b0;
    first_two = '0;
    first_one = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (free_banks[s] == 2'd2) begin
        any_two = 1'b1;
        first_two = SLICE_W'(s);
      end
      if (free_banks[s] != 2'd0) begin
        any_one = 1'b1;
        first_one = SLICE_W'(s);
      end
    end
  end

  assign grant = (request_count != '0) & any_one;
  assign grant_slice = any_two ? first_two : first_one;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      request_count <= '0;
    end else begin
      request_count <= request_count + JOB_W'(feed_req) - JOB_W'(grant);
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_banks
    logic granted_here;

    assign granted_here = grant & (grant_slice == SLICE_W'(s));

    always_ff @(posedge core_clk) begin
      if (reset) begin
        free_banks[s] <= 2'(BANKS);
      end else begin
        free_banks[s] <= free_banks[s] + 2'(feed_free[s]) - 2'(granted_here);
      end
    end

  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      feed_grant <= 1'b0;
      feed_grant_slice <= '0;
    end else begin
      feed_grant <= grant;
      feed_grant_slice <= grant_slice;
    end
  end

endmodule
