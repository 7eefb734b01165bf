// Unit testbench of the QR slice against the reference model's returns
module tb_qr_slice;
  import bfw_pkg::*;

  localparam int MAX_JOBS = 64;

  logic                         core_clk = 1'b0;
  logic                         core_rst_n = 1'b0;
  logic                         feed_valid = 1'b0;
  logic [BEAT_W-1:0]            feed_data = '0;
  logic                         feed_free;
  logic                         ret_req;
  logic                         ret_grant = 1'b0;
  logic                         ret_valid;
  logic [BEAT_W-1:0]            ret_data;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  qr_slice dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .feed_valid (feed_valid),
    .feed_data  (feed_data),
    .feed_free  (feed_free),
    .ret_req    (ret_req),
    .ret_grant  (ret_grant),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data)
  );

  always #1 core_clk = ~core_clk;

  logic [BEAT_W-1:0] feed_beats [FEED_BEATS * MAX_JOBS];
  logic [BEAT_W-1:0] ret_beats [RET_BEATS * MAX_JOBS];

  int  jobs;
  int  gaps;
  bit  alone;
  int  errors = 0;
  int  cycle = 0;
  int  free_banks = 2;
  int  returned = 0;
  int  feed_start [MAX_JOBS];
  int  return_end [MAX_JOBS];
  int  grant_cycle;
  int  first_beat_delay;
  bit  grant_pending = 1'b0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // feed side: one job at a time into a free bank, with optional gaps
  initial begin
    string case_dir;
    int    lines;
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/layers";
    if (!$value$plusargs("gaps=%d", gaps))
      gaps = 0;
    alone = $test$plusargs("alone");
    for (int i = 0; i < FEED_BEATS * MAX_JOBS; i++)
      feed_beats[i] = '1;
    $readmemh({case_dir, "/feed.hex"}, feed_beats);
    $readmemh({case_dir, "/ret.hex"}, ret_beats);
    jobs = 0;
    while (jobs < MAX_JOBS && feed_beats[FEED_BEATS * jobs] != '1)
      jobs++;
    $display("case %s: %0d jobs", case_dir, jobs);
    if (jobs == 0) begin
      $fatal(1, "no feed beats read");
    end

    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);

    for (int job = 0; job < jobs; job++) begin
      while (free_banks == 0 || (alone && returned < job))
        @(posedge core_clk);
      free_banks--;
      feed_start[job] = cycle;
      for (int beat = 0; beat < FEED_BEATS; beat++) begin
        feed_valid <= 1'b1;
        feed_data <= feed_beats[FEED_BEATS * job + beat];
        @(posedge core_clk);
        if (gaps != 0 && ($urandom % 4) == 0) begin
          feed_valid <= 1'b0;
          feed_data <= 'x;
          repeat ($urandom % 3 + 1) @(posedge core_clk);
        end
      end
      feed_valid <= 1'b0;
      feed_data <= 'x;
    end
  end

  always @(posedge core_clk) begin
    if (feed_free)
      free_banks <= free_banks + 1;
  end

  // grant a waiting return after a short delay, once per request
  always @(posedge core_clk) begin
    ret_grant <= 1'b0;
    if (ret_req && !grant_pending && !ret_valid) begin
      grant_pending <= 1'b1;
      fork
        begin
          repeat ((gaps != 0) ? ($urandom % 6) : 0) @(posedge core_clk);
          ret_grant <= 1'b1;
          grant_cycle = cycle;
        end
      join_none
    end
  end

  // returns arrive in feed order
  int beat_count = 0;
  always @(posedge core_clk) begin
    if (ret_valid) begin
      if (beat_count == 0) begin
        first_beat_delay = cycle - grant_cycle;
        if (first_beat_delay < 3 || first_beat_delay > 6)
          begin
            $display("ERROR: job %0d: first return beat %0d cycles after the grant", returned, first_beat_delay);
            errors++;
          end
      end
      if (ret_data !== ret_beats[RET_BEATS * returned + beat_count]) begin
        errors++;
        if (errors < 20)
          $display("ERROR: job %0d beat %0d: got %h expected %h", returned, beat_count, ret_data,
                 ret_beats[RET_BEATS * returned + beat_count]);
      end
      beat_count <= beat_count + 1;
      if (beat_count == RET_BEATS - 1) begin
        return_end[returned] = cycle;
        returned <= returned + 1;
        beat_count <= 0;
        grant_pending <= 1'b0;
      end
    end else if (beat_count != 0) begin
      $display("ERROR: return beats not contiguous");
      errors++;
      beat_count <= 0;
    end
  end

  bit trace;
  initial trace = $test$plusargs("trace");

  // internal events, for debugging against the model
  always @(posedge core_clk) if (trace) begin
    if (dut.u_sequencer.state != $past(dut.u_sequencer.state))
      $display("%0d state %0d", cycle, dut.u_sequencer.state);
    if (dut.u_sequencer.take_next)
      $display("%0d take kind %0d column %0d norm %0d", cycle, dut.u_sequencer.next_kind, dut.u_sequencer.next_column,
        dut.u_sequencer.next_norm);
    if (dut.u_sequencer.weight_start)
      $display("%0d weight start", cycle);
    if (dut.u_sequencer.combine_start)
      $display("%0d sums vec=%0d,%0d reg=%0d,%0d scales %0d %0d", cycle, $signed(dut.u_sequencer.vec_sum_re), $signed(dut.u_sequencer.vec_sum_im),
        $signed(dut.u_sequencer.reg_sum_re), $signed(dut.u_sequencer.reg_sum_im),
        $signed(dut.u_sequencer.combine_vec_scale), $signed(dut.u_sequencer.combine_reg_scale));
    if (dut.u_sequencer.rsqrt_done)
      $display("%0d rsqrt k=%0d C=%0d scale=%0d zero=%0d", cycle, dut.u_sequencer.rsqrt_tag,
        dut.u_sequencer.rsqrt_value, $signed(dut.u_sequencer.rsqrt_scale), dut.u_sequencer.rsqrt_zero);
    if (dut.u_sequencer.combine_done)
      $display("%0d combine j=%0d k=%0d norm=%0d re=%0d im=%0d scale=%0d", cycle, dut.u_sequencer.combine_column_qq,
        dut.u_sequencer.combine_pivot_qq, dut.u_sequencer.combine_norm_qq,
        $signed(dut.u_sequencer.combine_re), $signed(dut.u_sequencer.combine_im), $signed(dut.u_sequencer.combine_scale));
    if (dut.u_sequencer.coefficient_done)
      $display("%0d coef j=%0d t=%0d,%0d exp=%0d,%0d", cycle, dut.u_sequencer.coefficient_column,
        $signed(dut.u_sequencer.coefficient_t_re), $signed(dut.u_sequencer.coefficient_t_im),
        $signed(dut.u_sequencer.coefficient_exp[0]), $signed(dut.u_sequencer.coefficient_exp[1]));
    if (dut.u_sequencer.weight_ready && !dut.u_sequencer.u_pivot_weight.ready)
      ;
    if (dut.u_sequencer.scale_done)
      $display("%0d scale l=%0d exp=%0d shift=%0d", cycle, dut.u_sequencer.layer,
        $signed(dut.u_sequencer.scale_exponent), dut.u_sequencer.u_weight_scale.output_shift);
  end

  // orthogonalization loop: from the last update written into a pivot to the first
  // projection MAC that uses it (negative when the MAC starts first), worst case
  int write_cycle [8] = '{default: -1};
  int project_cycle [8] = '{default: -1};
  int loop_worst = -1000;
  always @(posedge core_clk) begin
    if (dut.u_sequencer.state == 4'd1) begin
      for (int c = 0; c < 8; c++) begin
        write_cycle[c] = -1;
        project_cycle[c] = -1;
      end
    end
    if (dut.u_sequencer.stage[7].valid && dut.u_sequencer.stage[7].refill && dut.u_sequencer.stage[7].pass_last)
      write_cycle[dut.u_sequencer.stage[7].column] = cycle;
    if (dut.u_sequencer.stage[2].valid && dut.u_sequencer.stage[2].kind == 3'd1 && dut.u_sequencer.stage[2].first
        && !dut.u_sequencer.stage[2].norm && project_cycle[dut.u_sequencer.stage[2].pivot_k] < 0)
      project_cycle[dut.u_sequencer.stage[2].pivot_k] = cycle;
    for (int c = 1; c < 8; c++) begin
      if (write_cycle[c] >= 0 && project_cycle[c] >= 0) begin
        if (trace)
          $display("%0d loop pivot %0d: %0d", cycle, c, project_cycle[c] - write_cycle[c]);
        if (project_cycle[c] - write_cycle[c] > loop_worst)
          loop_worst = project_cycle[c] - write_cycle[c];
        write_cycle[c] = -1;
        project_cycle[c] = -2;
      end
    end
  end

  // finish and report
  initial begin
    int limit;
    limit = 0;
    wait (core_rst_n);
    while (returned < jobs && limit < 6000 * (jobs + 1)) begin
      @(posedge core_clk);
      limit++;
    end
    if (returned < jobs) begin
      $display("ERROR: timeout: %0d of %0d jobs returned", returned, jobs);
      errors++;
    end
    for (int job = 0; job < returned; job++)
      $display("job %0d: n %0d, feed start to return end %0d cycles%s", job,
               feed_beats[FEED_BEATS * job][19:16], return_end[job] - feed_start[job],
               job > 0 ? $sformatf(", %0d after the previous return", return_end[job] - return_end[job-1]) : "");
    $display("loop: first projection MAC %0d cycles after the pivot's last update write, worst case", loop_worst);
    if (errors == 0) begin
      $display("PASS %0d jobs", returned);
      $finish;
    end else begin
      $fatal(1, "FAIL %0d errors", errors);
    end
  end

endmodule
