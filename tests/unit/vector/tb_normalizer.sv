// Normalizer against the model's cases: every return of a case in file
// order, the job's tables from tables.hex, and wgt.hex as the expected beats.
// wgt_ready is dropped at random.
module tb_normalizer;
  import bfw_pkg::*;

  localparam int MAX_JOBS = 64;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                rst_n;
  logic                ret_valid;
  logic [BEAT_W-1:0]   ret_data;
  logic                ret_free;
  logic                wgt_valid;
  logic [BEAT_W-1:0]   wgt_data;
  logic [HEADER_W-1:0] wgt_header;
  logic [JOB_W-1:0]    wgt_job;
  logic                wgt_ready;
  logic                lookup_req;
  logic [JOB_W-1:0]    lookup_id;
  logic [LAYER_W-1:0]  power_layer;
  logic [15:0]         power_value;
  logic [4:0]          pa_port;
  logic [15:0]         pa_value;
  logic                done_clear;
  logic [JOB_W-1:0]    done_id;

  logic [127:0] returns [MAX_JOBS*65];
  logic [15:0]  tables [MAX_JOBS*40];
  logic [139:0] expected [MAX_JOBS*64];
  logic [31:0]  manifest [4];

  int passed = 0;
  int failed = 0;
  int jobs;
  int engine_job = 0;
  int stall_percent = 30;

  normalizer u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .lookup_layers (32'h76543210),
    .power_layer   (power_layer),
    .power_value   (power_value),
    .pa_port       (pa_port),
    .pa_value      (pa_value),
    .done_clear    (done_clear),
    .done_id       (done_id)
  );

  // The tables of the job in the engine; slot l reads layer l.
  always @(posedge clk) begin
    if (lookup_req) begin
      work_start[engine_job] = cycle;
      engine_job <= engine_job + 1;
    end
    if (done_clear) begin
      done_seen = 1'b1;
    end
  end

  assign power_value = tables[(lookup_req ? engine_job : engine_job - 1) * 40 + int'(power_layer)];
  assign pa_value = tables[(engine_job - 1) * 40 + 8 + int'(pa_port)];

  // Returns, one buffer credit each
  int credits = 2;
  int sent = 0;
  int latency_max = 0;
  int work_max = 0;
  int work_start [MAX_JOBS];
  bit done_seen = 1'b0;
  int last_return_end = 0;
  int cycle = 0;
  int return_end [MAX_JOBS];

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    string dir;
    string name;
    if (!$value$plusargs("case=%s", dir)) $fatal(1, "no +case=DIR");
    void'($value$plusargs("stall=%d", stall_percent));
    $readmemh({dir, "/manifest.hex"}, manifest);
    jobs = int'(manifest[2]);
    if (jobs > 0) begin
      $readmemh({dir, "/ret.hex"}, returns);
      $readmemh({dir, "/tables.hex"}, tables);
      $readmemh({dir, "/wgt.hex"}, expected);
    end
    rst_n = 1'b0;
    ret_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    while (sent < jobs) begin
      if (credits > 0) begin
        credits--;
        repeat ($urandom_range(4)) @(posedge clk);
        for (int b = 0; b < 65; b++) begin
          ret_valid <= 1'b1;
          ret_data <= returns[sent*65 + b];
          @(posedge clk);
        end
        ret_valid <= 1'b0;
        return_end[sent] = cycle;
        sent++;
      end else begin
        @(posedge clk);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && ret_free) begin
      credits++;
      if (credits > 2) begin
        failed++;
        $display("FAIL more than two buffers freed");
      end
    end
  end

  // Weight sink
  int out_job = 0;
  int out_beat = 0;

  always @(posedge clk) begin
    wgt_ready <= rst_n && ($urandom_range(99) >= stall_percent);
    if (wgt_valid) begin
      if ({wgt_header, wgt_data} === expected[out_job*64 + out_beat]) begin
        passed++;
      end else begin
        failed++;
        if (failed < 10) $display("FAIL job %0d beat %0d\n  got %h %h\n  exp %h", out_job, out_beat,
                                  wgt_header, wgt_data, expected[out_job*64 + out_beat]);
      end
      if (out_beat == 63) begin
        if (!done_seen) begin
          failed++;
          $display("FAIL job %0d: no done pulse with the last beat", out_job);
        end
        done_seen = 1'b0;
        if (cycle - work_start[out_job] > work_max) work_max = cycle - work_start[out_job];
        if (work_start[out_job] - return_end[out_job] <= 4 && cycle - return_end[out_job] > latency_max) begin
          latency_max = cycle - return_end[out_job];
        end
        out_job++;
        out_beat = 0;
      end else begin
        out_beat++;
      end
    end
  end

  initial begin
    string dir;
    void'($value$plusargs("case=%s", dir));
    fork
      wait (jobs >= 0 && out_job == jobs && rst_n);
      begin
        repeat (200000) @(posedge clk);
        failed++;
        $display("FAIL timeout after %0d of %0d jobs", out_job, jobs);
      end
    join_any
    repeat (4) @(posedge clk);
    $display("%s: %0d jobs, work per job at most %0d cycles, last return beat to last weight beat at most %0d cycles",
             dir, jobs, work_max, latency_max);
    $display("normalizer: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
