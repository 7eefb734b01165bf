// Unit testbench of output_merge: return grants with credits, the return bus,
// and the weight skid buffer under a ready that falls in any cycle
`timescale 1ns/1ps
module output_merge_tb;
  import bfw_pkg::*;

  logic core_clk = 1'b0;
  logic reset = 1'b1;
  logic port_clear_n = 1'b1;
  int   seed;

  always #0.588 core_clk = ~core_clk;

  logic [SLICES-1:0]   slice_ret_req = '0;
  logic [SLICES-1:0]   slice_ret_grant;
  logic [SLICES-1:0]   slice_ret_valid = '0;
  logic [BEAT_W-1:0]   slice_ret_data [SLICES];
  logic                ret_valid;
  logic [BEAT_W-1:0]   ret_data;
  logic                ret_free = 1'b0;
  logic                norm_valid = 1'b0;
  logic [BEAT_W-1:0]   norm_data = '0;
  logic [HEADER_W-1:0] norm_header = '0;
  logic [JOB_W-1:0]    norm_job = '0;
  logic                norm_ready;
  logic                wgt_valid;
  logic [BEAT_W-1:0]   wgt_data;
  logic [HEADER_W-1:0] wgt_header;
  logic                wgt_ready = 1'b0;
  logic                job_done;
  logic [JOB_W-1:0]    job_done_id;

  output_merge u_dut (
    .core_clk (core_clk), .reset (reset), .weight_clear_n (port_clear_n), .scan_en (1'b0),
    .slice_ret_req (slice_ret_req), .slice_ret_grant (slice_ret_grant),
    .slice_ret_valid (slice_ret_valid), .slice_ret_data (slice_ret_data),
    .ret_valid (ret_valid), .ret_data (ret_data), .ret_free (ret_free),
    .norm_valid (norm_valid), .norm_data (norm_data), .norm_header (norm_header), .norm_job (norm_job),
    .norm_ready (norm_ready),
    .wgt_valid (wgt_valid), .wgt_data (wgt_data), .wgt_header (wgt_header), .wgt_ready (wgt_ready),
    .job_done (job_done), .job_done_id (job_done_id)
  );

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 10) $display("ERROR %0t: %s", $time, what);
  endtask

  // Slices: up to two finished subbands each, returned after a grant
  int  finished [SLICES];
  int  next_seq = 0;
  int  returns = 0;
  int  finish_percent = 2;
  bit  grant_seen [SLICES];
  int  start_delay [SLICES];
  int  sending [SLICES];
  int  sent_beats [SLICES];
  int  sending_seq [SLICES];
  int  slice_seq [SLICES][$];

  always @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      bit was_seen;
      was_seen = grant_seen[s];
      grant_seen[s] = slice_ret_grant[s];
      if (reset) begin
        finished[s] = 0;
        sending[s] = 0;
        start_delay[s] = -1;
        slice_ret_req[s] <= 1'b0;
        slice_ret_valid[s] <= 1'b0;
        slice_seq[s].delete();
      end else begin
        if (was_seen) begin
          if (finished[s] == 0 || sending[s] != 0 || start_delay[s] >= 0) fail("grant to a slice with nothing to return");
          start_delay[s] = $urandom % 4;
        end
        if (start_delay[s] == 0) begin
          sending[s] = 1;
          sent_beats[s] = 0;
          sending_seq[s] = slice_seq[s].pop_front();
          start_delay[s] = -1;
        end else if (start_delay[s] > 0) begin
          start_delay[s]--;
        end
        if (sending[s] != 0) begin
          slice_ret_valid[s] <= 1'b1;
          slice_ret_data[s] <= {8'(s), 16'(sending_seq[s]), 8'(sent_beats[s]), 96'($urandom)};
          sent_beats[s]++;
          if (sent_beats[s] == RET_BEATS) begin
            sending[s] = 0;
            finished[s]--;
          end
        end else begin
          slice_ret_valid[s] <= 1'b0;
        end
        if (finished[s] < 2 && ($urandom % 1000) < finish_percent * 10 / 4) begin
          finished[s]++;
          slice_seq[s].push_back(next_seq);
          next_seq++;
        end
        slice_ret_req[s] <= (finished[s] > 0) && (sending[s] == 0) && (start_delay[s] < 0) && !was_seen && !grant_seen[s];
      end
    end
  end

  // Normalizer model: two buffers, registered ports
  int  buffers_busy = 0;
  int  return_beat = -1;
  int  return_slice;
  int  return_seq;
  int  ready_queue [$];
  int  norm_seq = -1;
  int  norm_beat = 0;
  int  norm_wait = 0;
  bit  ready_in = 1'b0;
  bit  ret_in_valid = 1'b0;
  logic [BEAT_W-1:0] ret_in_data;
  logic [BEAT_W-1:0] expected_data [$];
  logic [HEADER_W-1:0] expected_header [$];
  int  expected_jobs [$];

  always @(posedge core_clk) begin
    bit send;
    if (reset) begin
      buffers_busy = 0;
      norm_valid <= 1'b0;
      ret_free <= 1'b0;
    end else begin
      // Return beats through the partition's input register
      if (ret_in_valid) begin
        if (return_beat < 0) begin
          buffers_busy++;
          if (buffers_busy > 2) fail("return started with both normalizer buffers busy");
          return_slice = int'(ret_in_data[127:120]);
          return_seq = int'(ret_in_data[119:104]);
          return_beat = 0;
        end
        if (int'(ret_in_data[127:120]) != return_slice || int'(ret_in_data[119:104]) != return_seq || int'(ret_in_data[103:96]) != return_beat)
          fail("return beats interleaved or out of order");
        return_beat++;
        if (return_beat == RET_BEATS) begin
          ready_queue.push_back(return_seq);
          returns++;
          return_beat = -1;
        end
      end else if (return_beat >= 0) begin
        fail("gap inside a return");
      end
      ret_in_valid = ret_valid;
      ret_in_data = ret_data;

      // Weight beats out, launched only while the registered ready is high
      ret_free <= 1'b0;
      if (norm_seq < 0 && ready_queue.size() != 0) begin
        norm_seq = ready_queue.pop_front();
        norm_beat = 0;
      end
      send = (norm_seq >= 0) && ready_in && (($urandom % 100) < 90);
      norm_valid <= send;
      if (send) begin
        logic [BEAT_W-1:0] data;
        logic [HEADER_W-1:0] header;
        data = {16'(norm_seq), 8'(norm_beat), 104'($urandom)};
        header = {5'(norm_seq % 18), 6'(norm_beat), norm_beat == WGT_BEATS - 1};
        norm_data <= data;
        norm_header <= header;
        norm_job <= 5'(norm_seq % 18);
        expected_data.push_back(data);
        expected_header.push_back(header);
        norm_beat++;
        if (norm_beat == WGT_BEATS) begin
          expected_jobs.push_back(norm_seq % 18);
          norm_seq = -1;
          buffers_busy--;
          ret_free <= 1'b1;
        end
      end
      ready_in = norm_ready;
    end
  end

  // Beamformer side
  int  ready_mode = 0;
  int  delivered = 0;
  int  done_count = 0;
  logic [BEAT_W-1:0]   held_data;
  logic [HEADER_W-1:0] held_header;
  bit  holding = 1'b0;

  always @(posedge core_clk) begin
    if (!reset) begin
      if (wgt_valid && wgt_ready) begin
        if (expected_data.size() == 0) fail("weight beat with none expected");
        else begin
          logic [BEAT_W-1:0] data;
          logic [HEADER_W-1:0] header;
          data = expected_data.pop_front();
          header = expected_header.pop_front();
          if (data != wgt_data || header != wgt_header) fail($sformatf("weight beat %h, expected %h", wgt_data[127:104], data[127:104]));
        end
        delivered++;
        holding = 1'b0;
      end else if (wgt_valid) begin
        if (holding && (held_data != wgt_data || held_header != wgt_header)) fail("weight beat changed while waiting");
        holding = 1'b1;
        held_data = wgt_data;
        held_header = wgt_header;
      end
      if (job_done) begin
        if (expected_jobs.size() == 0 || expected_jobs[0] != int'(job_done_id)) fail("job_done with the wrong id");
        else void'(expected_jobs.pop_front());
        done_count++;
      end
    end
  end

  always @(posedge core_clk) begin
    #0.3;
    case (ready_mode)
      0: wgt_ready <= 1'b1;
      1: wgt_ready <= ($urandom % 100) < 60;
      2: wgt_ready <= ($urandom % 100) < 3 ? ~wgt_ready : wgt_ready;
      default: wgt_ready <= ($urandom % 100) < 10;
    endcase
  end

  // With ready held high the buffer never throttles the normalizer
  int ready_run = 0;

  always @(negedge core_clk) begin
    ready_run = (wgt_ready && port_clear_n) ? ready_run + 1 : 0;
    if (!reset && ready_run > 10 && !norm_ready) fail("norm_ready fell while wgt_ready stayed high");
  end

  always @(negedge core_clk) begin
    if (!port_clear_n && wgt_valid) fail("wgt_valid high while a reset pin is low");
  end

  initial begin
    int streamed;
    int cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(posedge core_clk);
    #0.2;
    reset = 1'b0;

    // Full rate with ready high: one beat per cycle once a stream runs
    finish_percent = 10;
    ready_mode = 0;
    repeat (3000) @(posedge core_clk);

    for (int mode = 1; mode < 4; mode++) begin
      ready_mode = mode;
      repeat (6000) @(posedge core_clk);
    end

    // A reset pin alone hides the held beat and then offers it again
    ready_mode = 1;
    for (int i = 0; i < 40; i++) begin
      repeat ($urandom % 200 + 20) @(posedge core_clk);
      #(($urandom % 1000) * 0.001);
      port_clear_n = 1'b0;
      #(($urandom % 20) + 0.5);
      port_clear_n = 1'b1;
    end

    finish_percent = 0;
    ready_mode = 0;
    repeat (3000) @(posedge core_clk);
    $display("returns %0d, weight beats %0d, jobs done %0d", returns, delivered, done_count);
    if (expected_data.size() != 0) fail("weight beats left undelivered");
    if (done_count * WGT_BEATS != delivered) fail("job_done count does not match the beats");
    if (returns < 100) fail("too little traffic");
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
