// Unit testbench of the dispatcher: id pool, request counting and slice choice
`timescale 1ns/1ps
module dispatcher_tb;
  import bfw_pkg::*;

  logic core_clk = 1'b0;
  logic reset = 1'b1;
  int   seed;

  always #0.588 core_clk = ~core_clk;

  logic                    decision_valid = 1'b0;
  logic [SUBBAND_W-1:0]    decision_subband = '0;
  logic [N_W-1:0]          decision_n = '0;
  logic [4*MAX_LAYERS-1:0] decision_layers = '0;
  logic [STAMP_W-1:0]      decision_stamp = '0;
  logic                    id_available;
  logic                    pool_empty;
  logic                    job_valid;
  logic [JOB_W-1:0]        job_id;
  logic [SUBBAND_W-1:0]    job_subband;
  logic [N_W-1:0]          job_n;
  logic [4*MAX_LAYERS-1:0] job_layers;
  logic [STAMP_W-1:0]      job_stamp;
  logic                    job_drop = 1'b0;
  logic [JOB_W-1:0]        job_drop_id = '0;
  logic                    job_done = 1'b0;
  logic [JOB_W-1:0]        job_done_id = '0;
  logic                    feed_req = 1'b0;
  logic [SLICES-1:0]       feed_free = '0;
  logic                    feed_grant;
  logic [SLICE_W-1:0]      feed_grant_slice;

  dispatcher u_dut (
    .core_clk (core_clk), .reset (reset),
    .decision_valid (decision_valid), .decision_subband (decision_subband), .decision_n (decision_n),
    .decision_layers (decision_layers), .decision_stamp (decision_stamp),
    .id_available (id_available), .pool_empty (pool_empty),
    .job_valid (job_valid), .job_id (job_id), .job_subband (job_subband), .job_n (job_n),
    .job_layers (job_layers), .job_stamp (job_stamp),
    .job_drop (job_drop), .job_drop_id (job_drop_id), .job_done (job_done), .job_done_id (job_done_id),
    .feed_req (feed_req), .feed_free (feed_free), .feed_grant (feed_grant), .feed_grant_slice (feed_grant_slice)
  );

  int  errors = 0;
  bit  in_use [JOBS];
  int  pending_requests = 0;
  int  banks [SLICES];
  int  busy_banks [SLICES];
  int  grants = 0;
  int  requests = 0;
  int  jobs = 0;
  int  grant_order [$];
  int  request_percent = 10;
  int  decision_percent = 40;
  int  free_percent = 3;
  int  release_percent = 8;
  logic [JOB_W+SUBBAND_W+N_W+4*MAX_LAYERS+STAMP_W-1:0] last_decision;
  bit  decision_pending = 1'b0;

  task automatic fail(string what);
    errors++;
    if (errors < 10) $display("ERROR %0t: %s", $time, what);
  endtask

  function automatic int lowest_free();
    for (int i = 0; i < JOBS; i++) begin
      if (!in_use[i]) return i;
    end
    return -1;
  endfunction

  function automatic int best_slice();
    int best;
    best = -1;
    for (int s = 0; s < SLICES; s++) begin
      if (banks[s] > 0 && (best < 0 || banks[s] > banks[best])) best = s;
    end
    return best;
  endfunction

  // Checks on each edge, against the model state before the edge, then the
  // model update with this edge's inputs
  always @(posedge core_clk) begin
    if (!reset) begin
      bit any_free;
      bit all_free;
      if (u_dut.grant) begin
        int best;
        best = best_slice();
        if (pending_requests == 0) fail("grant with no request");
        if (best < 0) fail("grant with no free bank");
        else if (best != int'(u_dut.grant_slice)) fail($sformatf("grant to slice %0d, model chose %0d", u_dut.grant_slice, best));
        if (best >= 0) banks[best]--;
        pending_requests--;
      end else if (pending_requests > 0 && best_slice() >= 0) begin
        fail("request left waiting while a bank is free");
      end

      any_free = 1'b0;
      all_free = 1'b1;
      for (int i = 0; i < JOBS; i++) begin
        if (!in_use[i]) any_free = 1'b1;
        if (in_use[i]) all_free = 1'b0;
      end
      if (id_available != any_free) fail("id_available differs from the model");
      if (pool_empty != all_free) fail("pool_empty differs from the model");

      // The job register shows the decision of the previous cycle
      if (decision_pending != job_valid) fail("job_valid does not follow the decision");
      if (job_valid && {job_id, job_subband, job_n, job_layers, job_stamp} != last_decision) fail("job fields differ");
      decision_pending = 1'b0;

      if (feed_grant) begin
        grants++;
        grant_order.push_back(int'(feed_grant_slice));
        busy_banks[feed_grant_slice]++;
        if (busy_banks[feed_grant_slice] > 2) fail("slice granted with no free bank");
      end

      // Model of the design's registers, updated with this edge's inputs
      if (decision_valid) begin
        int id;
        id = lowest_free();
        if (id < 0) fail("decision with no free id");
        else begin
          in_use[id] = 1'b1;
          last_decision = {JOB_W'(id), decision_subband, decision_n, decision_layers, decision_stamp};
          decision_pending = 1'b1;
          jobs++;
        end
      end
      if (job_drop) in_use[job_drop_id] = 1'b0;
      if (job_done) in_use[job_done_id] = 1'b0;
      if (feed_req) pending_requests++;
      for (int s = 0; s < SLICES; s++) begin
        if (feed_free[s]) banks[s]++;
      end
    end
  end

  // Stimulus
  always @(posedge core_clk) begin
    #0.1;
    decision_valid <= 1'b0;
    job_drop <= 1'b0;
    job_done <= 1'b0;
    feed_req <= 1'b0;
    feed_free <= '0;
    if (!reset) begin
      if (id_available && ($urandom % 100) < decision_percent) begin
        decision_valid <= 1'b1;
        decision_subband <= 5'($urandom % 18);
        decision_n <= 4'(1 + $urandom % 8);
        decision_layers <= $urandom;
        decision_stamp <= 16'($urandom);
      end
      if (($urandom % 100) < release_percent) begin
        int id;
        id = $urandom % JOBS;
        if (in_use[id] && !(decision_valid && lowest_free() == id)) begin
          if ($urandom % 2) begin
            job_drop <= 1'b1;
            job_drop_id <= JOB_W'(id);
          end else begin
            job_done <= 1'b1;
            job_done_id <= JOB_W'(id);
          end
        end
      end
      if (($urandom % 100) < request_percent) begin
        feed_req <= 1'b1;
        requests++;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (busy_banks[s] > 0 && ($urandom % 100) < free_percent) begin
          feed_free[s] <= 1'b1;
          busy_banks[s]--;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int s = 0; s < SLICES; s++) begin
      banks[s] = 2;
      busy_banks[s] = 0;
    end
    repeat (3) @(posedge core_clk);
    #0.2;
    reset = 1'b0;

    // A burst of four requests starts all four slices
    request_percent = 0;
    decision_percent = 0;
    release_percent = 0;
    free_percent = 0;
    repeat (2) @(posedge core_clk);
    for (int i = 0; i < 4; i++) begin
      @(posedge core_clk);
      #0.2;
      feed_req = 1'b1;
      requests++;
      @(posedge core_clk);
      #0.2;
      feed_req = 1'b0;
    end
    repeat (5) @(posedge core_clk);
    if (grant_order.size() != 4) fail("four grants expected");
    for (int i = 0; i < grant_order.size(); i++) begin
      if (grant_order[i] != i) fail($sformatf("burst grant %0d went to slice %0d", i, grant_order[i]));
    end

    // Random traffic
    request_percent = 10;
    decision_percent = 40;
    release_percent = 8;
    free_percent = 3;
    repeat (20000) @(posedge core_clk);

    // Drain and check the counts
    request_percent = 0;
    decision_percent = 0;
    free_percent = 50;
    repeat (200) @(posedge core_clk);
    if (grants != requests) fail($sformatf("%0d requests, %0d grants", requests, grants));
    $display("jobs %0d, requests %0d, grants %0d", jobs, requests, grants);
    if (jobs < 1000 || grants < 500) fail("too little traffic");
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
