// Vector partition testbench: drives a case from make_cases.py and plays the
// top's FIFO read side, dispatcher, slices, output merge and weight skid
// buffer around the partition.
module tb_vector;
  import bfw_pkg::*;

  localparam int MAX_EVENTS = 8192;
  localparam int MAX_JOBS = 128;
  localparam int WGT_SKID = 6;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                  core_rst_n;
  logic                  csi_valid;
  logic [BEAT_W-1:0]     csi_data;
  logic [TAG_W-1:0]      csi_tag;
  logic [15:0]           csi_order;
  logic                  csi_ready;
  logic                  csi_flush;
  logic                  grp_done;
  logic                  cfg_discard;
  logic                  cfg_valid;
  logic [5:0]            cfg_index;
  logic [15:0]           cfg_value;
  logic                  cfg_commit;
  logic                  job_valid;
  logic [4:0]            job_id;
  logic [4:0]            job_subband;
  logic [3:0]            job_n;
  logic [31:0]           job_layers;
  logic [15:0]           job_stamp;
  logic                  job_drop;
  logic [4:0]            job_drop_id;
  logic                  feed_req;
  logic                  feed_grant;
  logic [1:0]            feed_grant_slice;
  logic [3:0]            feed_valid;
  logic [BEAT_W-1:0]     feed_data;
  logic                  ret_valid;
  logic [BEAT_W-1:0]     ret_data;
  logic                  ret_free;
  logic                  wgt_valid;
  logic [BEAT_W-1:0]     wgt_data;
  logic [HEADER_W-1:0]   wgt_header;
  logic [4:0]            wgt_job;
  logic                  wgt_ready;
  logic [VECTOR_SCAN_CHAINS-1:0] scan_out;

  vector_partition u_dut (
    .core_clk         (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .csi_valid        (csi_valid),
    .csi_data         (csi_data),
    .csi_tag          (csi_tag),
    .csi_order        (csi_order),
    .csi_ready        (csi_ready),
    .csi_flush        (csi_flush),
    .grp_done         (grp_done),
    .cfg_valid        (cfg_valid),
    .cfg_index        (cfg_index),
    .cfg_value        (cfg_value),
    .cfg_commit       (cfg_commit),
    .cfg_discard      (cfg_discard),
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
    .wgt_valid        (wgt_valid),
    .wgt_data         (wgt_data),
    .wgt_header       (wgt_header),
    .wgt_job          (wgt_job),
    .wgt_ready        (wgt_ready)
  );

  // Case data
  logic [159:0]      events [MAX_EVENTS];
  logic [127:0]      feeds [MAX_JOBS*82];
  logic [127:0]      returns [MAX_JOBS*65];
  logic [127:0]      weights [MAX_JOBS*64];
  logic [7:0]        drops [MAX_JOBS];
  int                event_count;
  int                feed_count;
  int                drop_count;
  bit                have_weights;
  string             case_dir;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int check_limit = 20;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (check_limit > 0) begin
        $display("FAIL %0d %s", cycle, name);
        check_limit--;
      end
    end
  endtask

  // Job ids in flight and their feed index
  bit  id_busy [18];
  int  id_feed [18];
  bit  id_stacked [18];
  int  drops_seen = 0;
  int  feeds_seen = 0;
  int  jobs_done = 0;

  function automatic bit none_busy();
    for (int i = 0; i < 18; i++) begin
      if (id_busy[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Event sequencer: CSI FIFO read side, decisions, configuration. Every
  // decision and configuration word is a group word: the CSI beats after it
  // carry its order, and grp_done pulses when it is passed on. A held
  // decision is passed on some cycles later while the CSI stream goes on.
  int  event_ptr = 0;
  int  idle_left = 0;
  bit  stream_done = 1'b0;
  int  job_sequence = 0;
  int  gap_percent = 30;
  int  group_words = 0;
  bit  held = 1'b0;
  int  held_left = 0;
  logic [159:0] held_word;

  task automatic issue_job(input logic [159:0] word);
    job_valid <= 1'b1;
    grp_done <= 1'b1;
    job_id <= word[4:0];
    job_subband <= word[12:8];
    job_n <= word[19:16];
    job_layers <= word[63:32];
    job_stamp <= word[79:64];
    id_busy[word[4:0]] = 1'b1;
    if (word[150]) begin
      id_feed[word[4:0]] = -1;
    end else begin
      id_feed[word[4:0]] = job_sequence;
      job_sequence++;
    end
  endtask

  always @(posedge clk) begin
    logic [159:0] event_word;
    bit popped;
    bit waiting;
    cycle <= cycle + 1;
    job_valid <= 1'b0;
    grp_done <= 1'b0;
    csi_flush <= 1'b0;
    cfg_valid <= 1'b0;
    cfg_commit <= 1'b0;
    cfg_discard <= 1'b0;
    popped = csi_valid & csi_ready;
    waiting = csi_valid & ~csi_ready;
    if (!core_rst_n) begin
      csi_valid <= 1'b0;
    end else begin
      if (held) begin
        held_left--;
        if (held_left <= 0 && !id_busy[held_word[4:0]]) begin
          issue_job(held_word);
          held = 1'b0;
        end
      end
      if (popped || !waiting) begin
        if (popped) begin
          event_ptr = event_ptr + 1;
        end
        csi_valid <= 1'b0;
        event_word = events[event_ptr];
        unique case (event_word[159:156])
          4'd0: begin
            stream_done <= !held;
          end
          4'd1: begin
            if ($urandom_range(99) >= gap_percent) begin
              csi_valid <= 1'b1;
              csi_tag <= event_word[139:128];
              csi_data <= event_word[127:0];
              csi_order <= 16'(group_words);
            end
          end
          4'd2: begin
            if (!held && !id_busy[event_word[4:0]] && !job_valid) begin
              if (event_word[155:152] != 4'd0) begin
                held = 1'b1;
                held_left = 16 * int'(event_word[155:152]);
                held_word = event_word;
              end else begin
                issue_job(event_word);
              end
              group_words++;
              event_ptr = event_ptr + 1;
            end
          end
          4'd3: begin
            if (idle_left == 0) begin
              idle_left = event_word[31:0];
            end
            idle_left = idle_left - 1;
            if (idle_left == 0) begin
              event_ptr = event_ptr + 1;
            end
          end
          4'd4: begin
            if (!held) begin
              cfg_valid <= 1'b1;
              grp_done <= 1'b1;
              cfg_index <= event_word[5:0];
              cfg_value <= event_word[31:16];
              group_words++;
              event_ptr = event_ptr + 1;
            end
          end
          4'd5: begin
            if (!held) begin
              cfg_commit <= 1'b1;
              event_ptr = event_ptr + 1;
            end
          end
          4'd6: begin
            if (!held && none_busy()) begin
              event_ptr = event_ptr + 1;
            end
          end
          4'd7: begin
            if (!held && !u_dut.u_csi_rx.in_valid_q && !u_dut.u_csi_rx.beat_valid && !u_dut.u_store.pending_q) begin
              csi_flush <= 1'b1;
              group_words = 0;
              event_ptr = event_ptr + 1;
            end
          end
          4'd8: begin
            if (!held) begin
              cfg_discard <= 1'b1;
              grp_done <= 1'b1;
              group_words++;
              event_ptr = event_ptr + 1;
            end
          end
          default: begin
            event_ptr = event_ptr + 1;
          end
        endcase
      end
    end
  end

  // Dispatcher: one grant per request, most free banks first
  int requests = 0;
  int free_banks [4];
  int grant_wait = 0;
  int granted_slice = -1;

  always @(posedge clk) begin
    int best;
    feed_grant <= 1'b0;
    if (!core_rst_n) begin
      requests = 0;
      for (int s = 0; s < 4; s++) free_banks[s] = 2;
    end else begin
      if (feed_req) begin
        requests++;
        grant_wait = $urandom_range(6);
      end
      best = -1;
      for (int s = 0; s < 4; s++) begin
        if (free_banks[s] > 0 && (best < 0 || free_banks[s] > free_banks[best])) best = s;
      end
      if (requests > 0 && best >= 0) begin
        if (grant_wait > 0) begin
          grant_wait--;
        end else begin
          feed_grant <= 1'b1;
          feed_grant_slice <= 2'(best);
          free_banks[best]--;
          requests--;
          granted_slice = best;
        end
      end
    end
  end

  // Feed checker and slices
  int  feed_beat = 0;
  int  feed_slice = -1;
  int  slice_queue [4][$];
  int  slice_ready_at [4][$];

  always @(posedge clk) begin
    if (core_rst_n && feed_valid != 4'd0) begin
      int slice;
      slice = (feed_valid == 4'b0001) ? 0 : (feed_valid == 4'b0010) ? 1 : (feed_valid == 4'b0100) ? 2
            : (feed_valid == 4'b1000) ? 3 : -1;
      check("feed valid one-hot", slice >= 0);
      if (feed_beat == 0) begin
        feed_slice = slice;
        check("feed to the granted slice", slice == granted_slice);
        for (int i = 0; i < 18; i++) begin
          if (id_busy[i] && id_stacked[i] && subband_of(id_feed[i]) == int'(feed_data[12:8])) begin
            check("no earlier job of the subband still out", 1'b0);
          end
        end
        id_stacked[feed_data[4:0]] = 1'b1;
      end
      check("feed stays on one slice", slice == feed_slice);
      if (feeds_seen < feed_count) begin
        if (feed_data !== feeds[feeds_seen*82 + feed_beat]) begin
          check($sformatf("feed %0d beat %0d", feeds_seen, feed_beat), 1'b0);
          if (check_limit > 0) $display("  got %h\n  exp %h", feed_data, feeds[feeds_seen*82 + feed_beat]);
        end else begin
          passed++;
        end
      end else begin
        check("unexpected feed", 1'b0);
      end
      feed_beat++;
      if (feed_beat == 82) begin
        if (slice >= 0) begin
          slice_queue[slice].push_back(feeds_seen);
          slice_ready_at[slice].push_back(cycle + 20 + $urandom_range(300));
        end
        feeds_seen++;
        feed_beat = 0;
      end
    end
  end

  // Drops
  always @(posedge clk) begin
    if (core_rst_n && job_drop) begin
      check("drop expected", drops_seen < drop_count && drops[drops_seen] == 8'(job_drop_id));
      check("dropped id busy", id_busy[job_drop_id]);
      id_busy[job_drop_id] = 1'b0;
      drops_seen++;
    end
  end

  // Output merge: two credits, one return at a time
  int credits = 2;
  int return_slice = -1;
  int return_index = -1;
  int return_beat = -1;
  int return_delay = 0;
  int return_order [$];

  always @(posedge clk) begin
    ret_valid <= 1'b0;
    if (!core_rst_n) begin
      credits = 2;
    end else begin
      if (ret_free) begin
        credits++;
        check("credits at most two", credits <= 2);
      end
      if (return_slice < 0 && credits > 0) begin
        int first;
        first = $urandom_range(3);
        for (int k = 0; k < 4; k++) begin
          int s;
          s = (first + k) % 4;
          if (return_slice < 0 && slice_queue[s].size() > 0 && slice_ready_at[s][0] <= cycle) begin
            return_slice = s;
            return_index = slice_queue[s].pop_front();
            void'(slice_ready_at[s].pop_front());
            return_delay = 1 + $urandom_range(3);
            return_beat = 0;
            credits--;
          end
        end
      end else if (return_slice >= 0) begin
        if (return_delay > 0) begin
          return_delay--;
        end else begin
          ret_valid <= 1'b1;
          ret_data <= returns[return_index*65 + return_beat];
          return_beat++;
          if (return_beat == 65) begin
            free_banks[return_slice]++;
            return_order.push_back(return_index);
            return_slice = -1;
          end
        end
      end
    end
  end

  // Weight skid buffer of the top
  int  skid_count = 0;
  bit  ready_history [3];
  int  out_beat = 0;
  int  out_index = -1;
  int  stall_percent = 20;
  int  zero_beats = 0;

  always @(posedge clk) begin
    bit ready_seen;
    if (!core_rst_n) begin
      wgt_ready <= 1'b0;
      skid_count = 0;
    end else begin
      ready_seen = ready_history[2];
      if (wgt_valid) begin
        check("beat sent only while ready was seen", ready_seen);
        skid_count++;
        check("skid buffer not overrun", skid_count <= WGT_SKID);
        if (out_beat == 0) begin
          out_index = (return_order.size() > 0) ? return_order.pop_front() : -1;
          check("weights follow a return", out_index >= 0);
        end
        if (out_index >= 0) begin
          int job;
          job = job_of(out_index);
          check("weight job id", wgt_job == 5'(job));
          check("weight header", wgt_header == {5'(subband_of(out_index)), 6'(out_beat), out_beat == 63});
          if (have_weights) begin
            if (wgt_data !== weights[out_index*64 + out_beat]) begin
              check($sformatf("weights %0d beat %0d", out_index, out_beat), 1'b0);
              if (check_limit > 0) $display("  got %h\n  exp %h", wgt_data, weights[out_index*64 + out_beat]);
            end else begin
              passed++;
            end
          end
          if (out_beat == 63) begin
            check("last beat frees a busy id", id_busy[job]);
            id_busy[job] = 1'b0;
            id_stacked[job] = 1'b0;
            jobs_done++;
          end
        end
        out_beat = (out_beat + 1) % 64;
      end
      if (skid_count > 0 && $urandom_range(99) >= stall_percent) begin
        skid_count--;
      end
      ready_history[2] = ready_history[1];
      ready_history[1] = ready_history[0];
      ready_history[0] = skid_count <= WGT_SKID - 4;
      wgt_ready <= skid_count <= WGT_SKID - 4;
    end
  end

  // Job id and subband of a feed index, from its header beat
  function automatic int job_of(input int index);
    return int'(feeds[index*82][4:0]);
  endfunction

  function automatic int subband_of(input int index);
    return int'(feeds[index*82][12:8]);
  endfunction

  // Main
  initial begin
    int file;
    int ok;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    file = $fopen({case_dir, "/counts.txt"}, "r");
    if (file == 0) $fatal(1, "no counts.txt in %s", case_dir);
    ok = $fscanf(file, "%d %d %d", event_count, feed_count, drop_count);
    $fclose(file);
    $readmemh({case_dir, "/events.hex"}, events);
    if (feed_count > 0) begin
      $readmemh({case_dir, "/feeds.hex"}, feeds);
      $readmemh({case_dir, "/returns.hex"}, returns);
    end
    if (drop_count > 0) $readmemh({case_dir, "/drops.hex"}, drops);
    file = $fopen({case_dir, "/weights.hex"}, "r");
    have_weights = file != 0;
    if (file != 0) begin
      $fclose(file);
      $readmemh({case_dir, "/weights.hex"}, weights);
    end
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));

    csi_valid = 1'b0;
    job_valid = 1'b0;
    csi_flush = 1'b0;
    grp_done = 1'b0;
    cfg_discard = 1'b0;
    cfg_valid = 1'b0;
    cfg_commit = 1'b0;
    ret_valid = 1'b0;
    feed_grant = 1'b0;
    wgt_ready = 1'b0;
    core_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    core_rst_n <= 1'b1;

    fork
      begin
        wait (stream_done && none_busy() && feeds_seen == feed_count && drops_seen == drop_count);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        check($sformatf("finished in time (events %0d of %0d, feeds %0d of %0d, drops %0d of %0d)",
                        event_ptr, event_count, feeds_seen, feed_count, drops_seen, drop_count), 1'b0);
      end
    join_any
    check("no return left", return_order.size() == 0 && return_slice < 0);
    check("weights compared against the model", have_weights);
    $display("%s: jobs %0d, drops %0d, cycles %0d", case_dir, jobs_done, drops_seen, cycle);
    $display("vector: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
