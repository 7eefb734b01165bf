// Job table: every job from dispatch until its last weight beat or its drop.
// Entries are kept by job id, and a queue of ids keeps their order of arrival
// for the stacker. A job's stamp is satisfied once the store has retired as
// many vector-ending beats, and from then on the job is owed its subband's
// current vectors until it is stacked.
module job_table
  import bfw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    job_valid,
  input  logic [JOB_W-1:0]        job_id,
  input  logic [SUBBAND_W-1:0]    job_subband,
  input  logic [N_W-1:0]          job_n,
  input  logic [4*MAX_LAYERS-1:0] job_layers,
  input  logic [STAMP_W-1:0]      job_stamp,

  input  logic                    retire,
  input  logic [STAMP_W-1:0]      retired_count,
  input  logic                    flush,
  input  logic [SUBBAND_W-1:0]    pend_subband,
  output logic                    owed,

  output logic                    head_ready,
  output logic [JOB_W-1:0]        head_id,
  output logic [SUBBAND_W-1:0]    head_subband,
  output logic [N_W-1:0]          head_n,
  output logic [4*MAX_LAYERS-1:0] head_layers,
  input  logic                    head_take,

  input  logic                    stacked_set,
  input  logic [JOB_W-1:0]        stacked_id,
  input  logic                    drop_clear,
  input  logic [JOB_W-1:0]        drop_id,
  input  logic                    done_clear,
  input  logic [JOB_W-1:0]        done_id,

  input  logic                    lookup_req,
  input  logic [JOB_W-1:0]        lookup_id,
  output logic [4*MAX_LAYERS-1:0] lookup_layers
);

  localparam int FIELDS_W = SUBBAND_W + N_W + 4*MAX_LAYERS + STAMP_W;

  logic                    in_valid_q;
  logic [JOB_W-1:0]        in_id_q;
  logic [FIELDS_W-1:0]     in_fields_q;
  logic                    retire_q;

  logic                    valid_q     [JOBS];
  logic                    satisfied_q [JOBS];
  logic                    stacked_q   [JOBS];
  logic [JOBS-1:0][FIELDS_W-1:0] fields_q;
  logic [FIELDS_W-1:0]     head_fields;
  logic [FIELDS_W-1:0]     read_fields;
  logic [JOBS-1:0]         entry_clk;

  logic [JOBS-1:0][JOB_W-1:0] order_q;
  logic [JOBS-1:0]         order_clk;
  logic [JOB_W-1:0]        order_head_q;
  logic [JOB_W-1:0]        order_tail_q;
  logic [JOB_W-1:0]        order_count_q;

  logic [SUBBAND_W-1:0]    subband     [JOBS];
  logic [STAMP_W-1:0]      stamp       [JOBS];
  logic [STAMP_W-1:0]      in_stamp;
  logic [STAMP_W-1:0]      arrival_margin;
  logic                    arrival_satisfied;
  logic                    head_valid;
  logic                    head_blocked;
  logic                    head_ready_q;
  logic [JOB_W-1:0]        read_id;
  logic                    owed_next;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_id_q <= job_id;
    in_fields_q <= {job_stamp, job_layers, job_n, job_subband};
  end

  for (genvar j = 0; j < JOBS; j++) begin : g_field
    assign subband[j] = fields_q[j][SUBBAND_W-1:0];
    assign stamp[j] = fields_q[j][FIELDS_W-1:FIELDS_W-STAMP_W];
  end

  // The count arrives registered from the store, and retire_q marks the
  // cycle in which it has just moved on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= 1'b0;
    end else begin
      retire_q <= retire;
    end
  end

  assign in_stamp = in_fields_q[FIELDS_W-1:FIELDS_W-STAMP_W];
  assign arrival_margin = retired_count - in_stamp;
  assign arrival_satisfied = flush | ~arrival_margin[STAMP_W-1];

  // Entry fields
  for (genvar j = 0; j < JOBS; j++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid_q & (in_id_q == 5'(j))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[j])
    );

    always_ff @(posedge entry_clk[j]) begin
      fields_q[j] <= in_fields_q;
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    for (int j = 0; j < JOBS; j++) begin
      if (!rst_n) begin
        valid_q[j] <= 1'b0;
        satisfied_q[j] <= 1'b0;
        stacked_q[j] <= 1'b0;
      end else if (in_valid_q && in_id_q == 5'(j)) begin
        valid_q[j] <= 1'b1;
        satisfied_q[j] <= arrival_satisfied;
        stacked_q[j] <= 1'b0;
      end else begin
        if ((drop_clear && drop_id == 5'(j)) || (done_clear && done_id == 5'(j))) begin
          valid_q[j] <= 1'b0;
        end
        if (flush || (retire_q && retired_count == stamp[j])) begin
          satisfied_q[j] <= 1'b1;
        end
        if (stacked_set && stacked_id == 5'(j)) begin
          stacked_q[j] <= 1'b1;
        end
      end
    end
  end

  // Arrival order
  for (genvar k = 0; k < JOBS; k++) begin : g_order
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid_q & (order_tail_q == 5'(k))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (order_clk[k])
    );

    always_ff @(posedge order_clk[k]) begin
      order_q[k] <= in_id_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head_q <= '0;
      order_tail_q <= '0;
      order_count_q <= '0;
    end else begin
      if (in_valid_q) begin
        order_tail_q <= (order_tail_q == 5'(JOBS - 1)) ? 5'd0 : order_tail_q + 5'd1;
      end
      if (head_take) begin
        order_head_q <= (order_head_q == 5'(JOBS - 1)) ? 5'd0 : order_head_q + 5'd1;
      end
      order_count_q <= order_count_q + {4'd0, in_valid_q} - {4'd0, head_take};
    end
  end

  // Head of the queue. The layer slots share one read port with the
  // normalizer, which takes it first.
  assign head_valid = order_count_q != 5'd0;
  assign head_id = order_q[order_head_q];
  assign head_subband = subband[head_id];
  assign head_fields = fields_q[head_id];
  assign head_n = head_fields[SUBBAND_W+N_W-1:SUBBAND_W];
  assign read_id = lookup_req ? lookup_id : head_id;
  assign read_fields = fields_q[read_id];
  assign head_layers = read_fields[SUBBAND_W+N_W+4*MAX_LAYERS-1:SUBBAND_W+N_W];
  assign lookup_layers = head_layers;

  // The head waits while an earlier job for its subband is still in the
  // table. Every stacked entry is earlier than the head.
  always_comb begin
    head_blocked = 1'b0;
    for (int j = 0; j < JOBS; j++) begin
      if (valid_q[j] && stacked_q[j] && subband[j] == head_subband) begin
        head_blocked = 1'b1;
      end
    end
  end

  // Head ready is registered. A stale value only delays the head, except in
  // the cycle after the stacker's own job is stacked, which the stacker
  // skips.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready_q <= 1'b0;
    end else begin
      head_ready_q <= head_valid & satisfied_q[head_id] & ~head_blocked & ~head_take;
    end
  end

  assign head_ready = head_ready_q & ~lookup_req;

  // Owed flag for the vector waiting in the store
  always_comb begin
    owed_next = 1'b0;
    for (int j = 0; j < JOBS; j++) begin
      if (valid_q[j] && satisfied_q[j] && !stacked_q[j] && subband[j] == pend_subband) begin
        owed_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 1'b0;
    end else begin
      owed <= owed_next;
    end
  end

endmodule
