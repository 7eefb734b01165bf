// Stacker feed with port muting: every beat against the feed format, and the
// beat timing against a second stacker that runs the same jobs unmuted.
package stacker_bench;
  import bfw_pkg::*;

  typedef struct packed {
    logic [JOB_W-1:0]        id;
    logic [SUBBAND_W-1:0]    subband;
    logic [N_W-1:0]          n;
    logic [4*MAX_LAYERS-1:0] layers;
    logic [UE_LAYERS-1:0]    complete;
    logic                    drop;
  } job_t;

  function automatic logic [CFG_VALUE_W-1:0] lambda_of(input logic [LAYER_W-1:0] layer);
    return 16'h0111 * (16'(layer) + 16'd1) + 16'h2000;
  endfunction

  // Stored words, with both halves of every element non-zero
  function automatic logic [BEAT_W-1:0] store_word(input int macro, input logic [7:0] address);
    logic [BEAT_W-1:0] word;
    for (int e = 0; e < 4; e++) begin
      word[32*e + 16 +: 16] = {4'(macro), address, 2'(e), 2'b01};
      word[32*e +: 16] = {1'b1, 15'(macro * 977 + int'(address) * 131 + e * 7919)};
    end
    return word;
  endfunction

  function automatic logic [BEAT_W-1:0] junk_word(input int macro, input int cycle);
    return {4{32'hDEAD_0000 | 32'(macro << 12) | 32'(cycle & 16'h0FFF)}};
  endfunction

  // Feed beat of the interface specification, with muted ports' elements zeroed
  function automatic logic [BEAT_W-1:0] expected_beat(input job_t job, input int beat, input logic [PORTS-1:0] mute);
    logic [BEAT_W-1:0] data;
    int column;
    int row_group;
    int word;
    logic [4*MAX_LAYERS-1:0] layers;
    logic [LAYER_W-1:0] layer;
    data = '0;
    layers = job.layers;
    if (beat == 0) begin
      data[4:0] = job.id;
      data[12:8] = job.subband;
      data[19:16] = job.n;
    end else if (beat == 1) begin
      for (int slot = 0; slot < MAX_LAYERS; slot++) begin
        if (slot < int'(job.n)) data[16*slot +: 16] = lambda_of(layers[4*slot +: 4]);
      end
    end else begin
      column = (beat - 2) / 10;
      row_group = (beat - 2) % 10;
      if (column < int'(job.n)) begin
        if (row_group < 2) begin
          for (int i = 0; i < 4; i++) begin
            if (4 * row_group + i == column) data[32*i +: 32] = 32'h4000_0000;
          end
        end else begin
          word = row_group - 2;
          layer = layers[4*column +: 4];
          data = store_word(int'(job.subband) / 2, {job.subband[0], layer, 3'(word)});
          for (int e = 0; e < 4; e++) begin
            if (mute[4*word + e]) data[32*e +: 32] = '0;
          end
        end
      end
    end
    return data;
  endfunction

endpackage

// One stacker with the store's read port, the lambda table and a mute input
module stacker_run
  import bfw_pkg::*;
  import stacker_bench::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PORTS-1:0]        pa_mute,
  input  logic                    head_ready,
  input  job_t                    head,
  input  logic [UE_LAYERS-1:0]    complete_row,
  input  logic                    feed_grant,
  input  logic [SLICE_W-1:0]      feed_grant_slice,
  input  logic                    port_free,
  input  logic [3:0]              write_macro,
  input  int                      cycle,
  output logic                    head_take,
  output logic                    stacked_set,
  output logic [JOB_W-1:0]        stacked_id,
  output logic                    drop_clear,
  output logic [JOB_W-1:0]        drop_id,
  output logic                    job_drop,
  output logic [JOB_W-1:0]        job_drop_id,
  output logic                    feed_req,
  output logic [SLICES-1:0]       feed_valid,
  output logic [BEAT_W-1:0]       feed_data,
  output logic                    read_req,
  output logic [3:0]              read_macro,
  output logic [7:0]              read_addr
);

  localparam int MACROS = SUBBANDS / 2;

  logic [SUBBAND_W-1:0]   complete_subband;
  logic [LAYER_W-1:0]     lambda_layer;
  logic [CFG_VALUE_W-1:0] lambda_value;
  logic [BEAT_W-1:0]      read_data [MACROS];

  stacker u_stacker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .head_ready       (head_ready),
    .head_id          (head.id),
    .head_subband     (head.subband),
    .head_n           (head.n),
    .head_layers      (head.layers),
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
    .read_data        (read_data),
    .pa_mute          (pa_mute)
  );

  assign lambda_value = lambda_of(lambda_layer);

  // Store read port: enable and address registered, then the macro read. A
  // write cycle leaves its macro's output unusable, as the macro model does.
  logic             enable_q [MACROS];
  logic             write_q;
  logic [7:0]       address_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      enable_q[m] <= rst_n & (port_free ? (read_req & (read_macro == 4'(m))) : (write_macro == 4'(m)));
    end
    write_q <= ~port_free;
    address_q <= read_addr;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (!rst_n) begin
        read_data[m] <= junk_word(m, 0);
      end else if (enable_q[m]) begin
        read_data[m] <= write_q ? junk_word(m, cycle) : store_word(m, address_q);
      end
    end
  end

endmodule

module tb_stacker;
  import bfw_pkg::*;
  import stacker_bench::*;

  localparam int MAX_JOBS = 256;
  localparam int PATTERNS = 12;
  localparam int FED_PER_PATTERN = 6;
  localparam int PATTERN_TIMEOUT = 20000;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int report_limit = 30;
  int stuck = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (report_limit > 0) begin
        $display("FAIL cycle %0d: %s", cycle, name);
        report_limit--;
      end
    end
  endtask

  // Shared stimulus
  logic                 rst_n;
  logic [PORTS-1:0]     mute;
  logic                 head_ready;
  job_t                 head;
  logic [UE_LAYERS-1:0] complete_row;
  logic                 feed_grant;
  logic [SLICE_W-1:0]   feed_grant_slice;
  logic                 port_free;
  logic [3:0]           write_macro;

  // Outputs of the unmuted run [0] and the muted run [1]
  logic                 head_take [2];
  logic                 stacked_set [2];
  logic [JOB_W-1:0]     stacked_id [2];
  logic                 drop_clear [2];
  logic [JOB_W-1:0]     drop_id [2];
  logic                 job_drop [2];
  logic [JOB_W-1:0]     job_drop_id [2];
  logic                 feed_req [2];
  logic [SLICES-1:0]    feed_valid [2];
  logic [BEAT_W-1:0]    feed_data [2];
  logic                 read_req [2];
  logic [3:0]           read_macro [2];
  logic [7:0]           read_addr [2];
  logic [PORTS-1:0]     run_mute [2];

  assign run_mute[0] = '0;
  assign run_mute[1] = mute;

  for (genvar r = 0; r < 2; r++) begin : g_run
    stacker_run u_run (
      .clk              (clk),
      .rst_n            (rst_n),
      .pa_mute          (run_mute[r]),
      .head_ready       (head_ready),
      .head             (head),
      .complete_row     (complete_row),
      .feed_grant       (feed_grant),
      .feed_grant_slice (feed_grant_slice),
      .port_free        (port_free),
      .write_macro      (write_macro),
      .cycle            (cycle),
      .head_take        (head_take[r]),
      .stacked_set      (stacked_set[r]),
      .stacked_id       (stacked_id[r]),
      .drop_clear       (drop_clear[r]),
      .drop_id          (drop_id[r]),
      .job_drop         (job_drop[r]),
      .job_drop_id      (job_drop_id[r]),
      .feed_req         (feed_req[r]),
      .feed_valid       (feed_valid[r]),
      .feed_data        (feed_data[r]),
      .read_req         (read_req[r]),
      .read_macro       (read_macro[r]),
      .read_addr        (read_addr[r])
    );
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Job list
  job_t jobs [MAX_JOBS];
  int   job_count = 0;
  int   head_index = 0;
  job_t taken;

  always @(posedge clk) begin
    if (rst_n && head_take[0]) begin
      taken = jobs[head_index];
      head_index = head_index + 1;
    end
    head_ready <= rst_n && head_index < job_count;
    head <= jobs[head_index];
  end

  assign complete_row = taken.complete;

  // Dispatcher: one grant per request after a few cycles
  int grant_wait = -1;
  int grant_cycle = 0;
  job_t granted;

  always @(posedge clk) begin
    feed_grant <= 1'b0;
    if (!rst_n) begin
      grant_wait = -1;
    end else begin
      if (feed_req[0]) grant_wait = $urandom_range(5);
      if (grant_wait == 0) begin
        feed_grant <= 1'b1;
        feed_grant_slice <= 2'($urandom_range(3));
      end
      if (grant_wait >= 0) grant_wait--;
    end
  end

  always @(posedge clk) begin
    if (rst_n && feed_grant) begin
      grant_cycle = cycle;
      granted = taken;
    end
  end

  // Vector writes: eight busy cycles on a random macro, then at least one free
  int busy_percent = 0;
  int busy_left = 0;

  always @(posedge clk) begin
    if (busy_left > 0) begin
      busy_left--;
      port_free <= 1'b0;
    end else if (port_free && rst_n && $urandom_range(99) < busy_percent) begin
      busy_left = 7;
      port_free <= 1'b0;
      write_macro <= 4'($urandom_range(SUBBANDS / 2 - 1));
    end else begin
      port_free <= 1'b1;
    end
  end

  // Feed checks, and the cycle of every beat counted from the grant
  int beat [2];
  int stamps [2][FEED_BEATS];
  int feeds_done [2];
  int drops_done [2];
  int beat_failures = 0;
  int gaps = 0;

  for (genvar r = 0; r < 2; r++) begin : g_check
    always @(posedge clk) begin
      logic [BEAT_W-1:0] expected;
      if (!rst_n) begin
        beat[r] = FEED_BEATS;
      end else begin
        if (feed_grant) beat[r] = 0;
        if (read_req[r]) begin
          check($sformatf("run %0d reads while the port is busy", r), port_free);
        end
        if (feed_valid[r] != '0) begin
          if (beat[r] >= FEED_BEATS) begin
            check($sformatf("run %0d: feed beat outside a feed (feed_valid %b)", r, feed_valid[r]), 1'b0);
          end else begin
            expected = expected_beat(granted, beat[r], run_mute[r]);
            check($sformatf("run %0d: feed_valid %b for slice %0d", r, feed_valid[r], feed_grant_slice),
                  feed_valid[r] == SLICES'(1 << feed_grant_slice));
            if (feed_data[r] !== expected) beat_failures++;
            check($sformatf("run %0d (mute %h), job %0d subband %0d n %0d, beat %0d: feed_data %h, expected %h",
                            r, run_mute[r], granted.id, granted.subband, granted.n, beat[r], feed_data[r], expected),
                  feed_data[r] === expected);
            stamps[r][beat[r]] = cycle - grant_cycle;
            if (r == 0 && beat[r] > 0 && stamps[r][beat[r]] > stamps[r][beat[r] - 1] + 1) gaps++;
            beat[r]++;
            if (beat[r] == FEED_BEATS) feeds_done[r]++;
          end
        end
        if (job_drop[r]) begin
          check($sformatf("run %0d drops job %0d, which is complete", r, job_drop_id[r]), taken.drop);
          check($sformatf("run %0d drop id %0d, expected %0d", r, job_drop_id[r], taken.id),
                job_drop_id[r] == taken.id);
          drops_done[r]++;
        end
      end
    end
  end

  // Both runs alike every cycle
  always @(posedge clk) begin
    if (rst_n) begin
      check($sformatf("head_take %b/%b", head_take[0], head_take[1]), head_take[0] == head_take[1]);
      check($sformatf("feed_req %b/%b", feed_req[0], feed_req[1]), feed_req[0] == feed_req[1]);
      check($sformatf("feed_valid %b/%b", feed_valid[0], feed_valid[1]), feed_valid[0] == feed_valid[1]);
      check($sformatf("job_drop %b/%b", job_drop[0], job_drop[1]), job_drop[0] == job_drop[1]);
      check($sformatf("drop_clear %b/%b", drop_clear[0], drop_clear[1]), drop_clear[0] == drop_clear[1]);
      check($sformatf("stacked_set %b/%b", stacked_set[0], stacked_set[1]), stacked_set[0] == stacked_set[1]);
      check($sformatf("read_req %b/%b", read_req[0], read_req[1]), read_req[0] == read_req[1]);
      if (read_req[0] && read_req[1]) begin
        check($sformatf("read macro %0d/%0d address %h/%h", read_macro[0], read_macro[1], read_addr[0], read_addr[1]),
              read_macro[0] == read_macro[1] && read_addr[0] == read_addr[1]);
      end
      if (stacked_set[0] && stacked_set[1]) begin
        check("stacked_id alike", stacked_id[0] == stacked_id[1]);
      end
      if (drop_clear[0] && drop_clear[1]) check("drop_id alike", drop_id[0] == drop_id[1]);
    end
  end

  // Jobs
  function automatic job_t make_job(input int n, input int subband, input bit drop);
    job_t job;
    int order [UE_LAYERS];
    int pick;
    int swap;
    logic [4*MAX_LAYERS-1:0] layers;
    logic [UE_LAYERS-1:0] complete;
    for (int u = 0; u < UE_LAYERS; u++) order[u] = u;
    for (int u = UE_LAYERS - 1; u > 0; u--) begin
      pick = $urandom_range(u);
      swap = order[u];
      order[u] = order[pick];
      order[pick] = swap;
    end
    layers = $urandom;
    for (int slot = 0; slot < n; slot++) layers[4*slot +: 4] = 4'(order[slot]);
    complete = '1;
    if (drop) complete[order[$urandom_range(n - 1)]] = 1'b0;
    job.id = JOB_W'($urandom_range(JOBS - 1));
    job.subband = SUBBAND_W'(subband);
    job.n = N_W'(n);
    job.layers = layers;
    job.complete = complete;
    job.drop = drop;
    return job;
  endfunction

  function automatic logic [PORTS-1:0] pattern(input int index);
    logic [PORTS-1:0] bits;
    bits = '0;
    unique case (index)
      0: bits = '0;
      1: bits[13] = 1'b1;
      2: bits[0] = 1'b1;
      3: bits[31] = 1'b1;
      4: for (int w = 0; w < 8; w++) bits[4*w + w % 4] = 1'b1;
      5: for (int w = 0; w < 8; w++) bits[4*w + 3 - w % 4] = 1'b1;
      6: bits = 32'h5555_5555;
      7: bits = 32'hAAAA_AAAA;
      8: bits = '1;
      9, 10: bits = $urandom;
      default: bits = '0;
    endcase
    return bits;
  endfunction

  task automatic run_pattern(input int index);
    int first;
    int fed;
    int dropped;
    int start;
    int waited;
    int gaps_before;
    int sizes [FED_PER_PATTERN];
    mute = pattern(index);
    busy_percent = (index % 3 == 0) ? 0 : (index % 3 == 1) ? 4 : 15;
    sizes = '{8, 1, 2 + $urandom_range(5), 1 + $urandom_range(7), 1 + $urandom_range(7), 8};
    first = job_count;
    for (int j = 0; j < FED_PER_PATTERN; j++) begin
      jobs[job_count] = make_job(sizes[j], (index * FED_PER_PATTERN + j) % SUBBANDS, 1'b0);
      job_count++;
      if (j == 2) begin
        jobs[job_count] = make_job(1 + $urandom_range(7), $urandom_range(SUBBANDS - 1), 1'b1);
        job_count++;
      end
    end
    fed = feeds_done[0] + FED_PER_PATTERN;
    dropped = drops_done[0] + 1;
    start = cycle;
    gaps_before = gaps;
    waited = 0;
    while (!(feeds_done[0] == fed && feeds_done[1] == fed && drops_done[0] == dropped && drops_done[1] == dropped
             && head_index == job_count) && waited < PATTERN_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    check($sformatf("pattern %0d done in time (feeds %0d/%0d of %0d, drops %0d/%0d of %0d)", index,
                    feeds_done[0], feeds_done[1], fed, drops_done[0], drops_done[1], dropped),
          waited < PATTERN_TIMEOUT);
    if (waited >= PATTERN_TIMEOUT) stuck++;
    repeat (12) @(posedge clk);
    $display("pattern %0d, mute %h, port busy %0d%%: %0d feeds with %0d gaps, 1 drop, %0d cycles",
             index, mute, busy_percent, FED_PER_PATTERN, gaps - gaps_before, cycle - start);
  endtask

  // Beat stamps of the two runs, compared after every feed
  int compared = 0;
  int first_latency = -1;

  always @(posedge clk) begin
    if (rst_n && feeds_done[0] == feeds_done[1] && feeds_done[1] > compared) begin
      int mismatches;
      mismatches = 0;
      for (int k = 0; k < FEED_BEATS; k++) begin
        if (stamps[0][k] != stamps[1][k]) begin
          mismatches++;
          if (mismatches == 1) begin
            check($sformatf("feed %0d, beat %0d at %0d cycles after the grant, unmuted at %0d",
                            feeds_done[1], k, stamps[1][k], stamps[0][k]), 1'b0);
          end
        end
      end
      if (mismatches == 0) check("beat stamps alike", 1'b1);

      // Header latency and a gapless feed while the port stays free
      if (first_latency < 0) first_latency = stamps[0][0];
      check($sformatf("header %0d cycles after the grant, first feed %0d", stamps[0][0], first_latency),
            stamps[0][0] == first_latency);
      if (busy_percent == 0) begin
        check($sformatf("feed %0d spans %0d cycles with the port free, not %0d", feeds_done[1],
                        stamps[0][FEED_BEATS - 1] - stamps[0][0] + 1, FEED_BEATS),
              stamps[0][FEED_BEATS - 1] - stamps[0][0] == FEED_BEATS - 1);
      end
      compared = feeds_done[1];
    end
  end

  initial begin
    mute = '0;
    port_free = 1'b1;
    write_macro = '0;
    feed_grant_slice = '0;
    taken = '0;
    granted = '0;
    for (int r = 0; r < 2; r++) begin
      feeds_done[r] = 0;
      drops_done[r] = 0;
    end
    rst_n = 1'b0;
    repeat (11) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Once the runs part, later patterns would only time out as well.
    for (int index = 0; index < PATTERNS && stuck == 0; index++) run_pattern(index);

    check($sformatf("%0d feeds compared for timing, %0d expected", compared, PATTERNS * FED_PER_PATTERN),
          compared == PATTERNS * FED_PER_PATTERN);
    $display("stacker: %0d beats wrong, header %0d cycles after the grant", beat_failures, first_latency);
    $display("stacker: %0d passed, %0d failed", passed, failed);
    $display("%s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
