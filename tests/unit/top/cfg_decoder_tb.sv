// Unit testbench of cfg_decoder against a reference of the group-word rules
`timescale 1ns/1ps
module cfg_decoder_tb;
  import bfw_pkg::*;

  logic core_clk = 1'b0;
  logic reset = 1'b1;
  int   seed;

  always #0.588 core_clk = ~core_clk;

  logic                    grp_valid;
  logic [STAMP_W+GRP_W-1:0] grp_entry;
  logic                    grp_pop;
  logic                    flush = 1'b0;
  logic                    id_available;
  logic                    pool_empty;
  logic                    decision_valid;
  logic [SUBBAND_W-1:0]    decision_subband;
  logic [N_W-1:0]          decision_n;
  logic [4*MAX_LAYERS-1:0] decision_layers;
  logic [STAMP_W-1:0]      decision_stamp;
  logic                    cfg_valid;
  logic [CFG_INDEX_W-1:0]  cfg_index;
  logic [CFG_VALUE_W-1:0]  cfg_value;
  logic                    cfg_commit;
  logic                    cfg_discard;
  logic                    grp_done;

  cfg_decoder u_dut (
    .core_clk (core_clk), .reset (reset),
    .grp_valid (grp_valid), .grp_entry (grp_entry), .grp_pop (grp_pop), .flush (flush),
    .id_available (id_available), .pool_empty (pool_empty),
    .decision_valid (decision_valid), .decision_subband (decision_subband), .decision_n (decision_n),
    .decision_layers (decision_layers), .decision_stamp (decision_stamp),
    .cfg_valid (cfg_valid), .cfg_index (cfg_index), .cfg_value (cfg_value),
    .cfg_commit (cfg_commit), .cfg_discard (cfg_discard), .grp_done (grp_done)
  );

  // Events are strings compared in order: D decision, W write, X discard, C commit
  string expected [$];
  string seen [$];
  logic [STAMP_W+GRP_W-1:0] words [$];
  int errors = 0;
  int decisions = 0;
  int writes = 0;
  int commits = 0;
  int discards = 0;
  int popped = 0;
  int done_pulses = 0;
  int stall_percent = 20;
  int busy_percent = 50;

  // Reference of the rules
  bit ref_open = 1'b0;
  bit use_reference = 1'b1;
  int ref_remaining = 0;

  function automatic bit decision_ok(logic [GRP_W-1:0] word);
    int subband;
    int n;
    subband = int'(word[59:55]);
    n = int'(word[54:51]);
    if (subband > 17 || n == 0 || n > 8) return 1'b0;
    for (int j = 1; j < n; j++) begin
      for (int i = 0; i < j; i++) begin
        if (word[4*i +: 4] == word[4*j +: 4]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void reference(logic [STAMP_W+GRP_W-1:0] entry);
    logic [GRP_W-1:0] word;
    logic [3:0] kind;
    word = entry[GRP_W-1:0];
    kind = word[63:60];
    if (kind == 4'h3) begin
      if (ref_open) begin
        expected.push_back($sformatf("W %0d %0d", word[53:48], word[15:0]));
        ref_remaining--;
        if (ref_remaining == 0) begin
          ref_open = 1'b0;
          expected.push_back("C");
        end
      end
      return;
    end
    if (ref_open && kind != 4'h2) expected.push_back("X");
    ref_open = 1'b0;
    if (kind == 4'h2) begin
      expected.push_back("X");
      if (word[6:0] >= 1 && word[6:0] <= 64) begin
        ref_open = 1'b1;
        ref_remaining = int'(word[6:0]);
      end
    end else if (kind == 4'h1 && decision_ok(word)) begin
      expected.push_back($sformatf("D %0d %0d %h %0d", word[59:55], word[54:51], word[31:0], entry[GRP_W +: STAMP_W]));
    end
  endfunction

  // Random words
  function automatic logic [STAMP_W+GRP_W-1:0] random_word();
    logic [GRP_W-1:0] word;
    int pick;
    word = {$urandom, $urandom};
    pick = $urandom % 100;
    if (pick < 35) begin
      word[63:60] = 4'h1;
      word[59:55] = ($urandom % 10 == 0) ? 5'(18 + $urandom % 14) : 5'($urandom % 18);
      word[54:51] = ($urandom % 10 == 0) ? 4'($urandom % 16) : 4'(1 + $urandom % 8);
      if ($urandom % 2 == 0) begin
        for (int i = 0; i < 8; i++) word[4*i +: 4] = 4'((i * 5 + pick) % 16);
      end
    end else if (pick < 50) begin
      word[63:60] = 4'h2;
      word[6:0] = ($urandom % 8 == 0) ? 7'($urandom % 128) : 7'(1 + $urandom % 4);
    end else if (pick < 95) begin
      word[63:60] = 4'h3;
    end else begin
      word[63:60] = 4'($urandom % 16);
    end
    return {16'($urandom), word};
  endfunction

  // Source of the group FIFO's read side
  always @(posedge core_clk) begin
    if (grp_valid && grp_pop) begin
      if (use_reference) reference(words[0]);
      popped++;
      void'(words.pop_front());
    end
  end

  always_comb begin
    grp_valid = words.size() != 0;
    grp_entry = (words.size() != 0) ? words[0] : '0;
  end

  always @(posedge core_clk) begin
    #0.05;
    id_available <= ($urandom % 100) >= stall_percent;
    pool_empty <= ($urandom % 100) >= busy_percent;
  end

  bit job_valid_model = 1'b0;

  task automatic fail_now(string what);
    errors++;
    if (errors < 10) $display("ERROR %0t: %s", $time, what);
  endtask

  // Observed events, in the cycle order in which they reach the vector partition
  logic                    decision_seen = 1'b0;
  string                   decision_text;

  always @(posedge core_clk) begin
    if (!reset) begin
      if (cfg_discard) seen.push_back("X");
      if (cfg_valid) seen.push_back($sformatf("W %0d %0d", cfg_index, cfg_value));
      if (cfg_commit) seen.push_back("C");
      if (decision_seen) seen.push_back(decision_text);
      decision_seen = decision_valid;
      decision_text = $sformatf("D %0d %0d %h %0d", decision_subband, decision_n, decision_layers, decision_stamp);
      if (decision_valid && !id_available) begin
        errors++;
        $display("ERROR %0t: decision taken with no free id", $time);
      end
      if (u_dut.commit_wait && grp_pop) begin
        errors++;
        $display("ERROR %0t: group FIFO read while a commit waits", $time);
      end
      if (cfg_valid) writes++;
      if (cfg_commit) commits++;
      if (cfg_discard) discards++;
      if (decision_valid) decisions++;
      if (grp_done) done_pulses++;
      if (job_valid_model && !grp_done) fail_now("decision not finished in the cycle of its job");
      if (done_pulses > popped) fail_now("more finished words than words read");
      job_valid_model = decision_valid && u_dut.word_counted && !flush;
    end
  end

  task automatic compare();
    while (expected.size() != 0 && seen.size() != 0) begin
      string e;
      string s;
      e = expected.pop_front();
      s = seen.pop_front();
      if (e != s) begin
        errors++;
        if (errors < 10) $display("ERROR %0t: expected %s, seen %s", $time, e, s);
      end
    end
  endtask

  always @(negedge core_clk) compare();

  // Directed flush cases
  task automatic push(logic [3:0] kind, logic [59:0] body, logic [15:0] stamp);
    words.push_back({stamp, kind, body});
  endtask

  task automatic settle();
    while (words.size() != 0) @(posedge core_clk);
    repeat (30) @(posedge core_clk);
    compare();
    if (expected.size() != 0 || seen.size() != 0) begin
      errors++;
      $display("ERROR %0t: %0d expected and %0d seen events left", $time, expected.size(), seen.size());
      expected.delete();
      seen.delete();
    end
  endtask

  task automatic flush_now();
    @(posedge core_clk);
    #0.1;
    flush = 1'b1;
    @(posedge core_clk);
    #0.1;
    flush = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (4) @(posedge core_clk);
    #0.1;
    reset = 1'b0;

    // Random streams with stalls on ids and jobs in flight
    for (int i = 0; i < 3000; i++) begin
      words.push_back(random_word());
      if (words.size() > 6) @(posedge core_clk);
    end
    settle();
    if (done_pulses != popped) fail_now($sformatf("%0d words read, %0d finished", popped, done_pulses));
    stall_percent = 0;
    busy_percent = 0;

    // A flush drops an open packet, and its later payload is discarded
    use_reference = 1'b0;
    expected.push_back("X");
    expected.push_back("W 5 111");
    expected.push_back("X");
    push(4'h2, 60'd3, 16'd0);
    push(4'h3, {6'd0, 6'd5, 32'd0, 16'd111}, 16'd0);
    repeat (10) @(posedge core_clk);
    flush_now();
    push(4'h3, {6'd0, 6'd6, 32'd0, 16'd222}, 16'd0);
    push(4'h3, {6'd0, 6'd7, 32'd0, 16'd333}, 16'd0);
    settle();

    // A complete packet waiting to commit still commits after a flush
    busy_percent = 100;
    expected.push_back("X");
    expected.push_back("W 9 444");
    expected.push_back("C");
    expected.push_back("D 2 1 00000003 77");
    push(4'h2, 60'd1, 16'd0);
    push(4'h3, {6'd0, 6'd9, 32'd0, 16'd444}, 16'd0);
    push(4'h1, {5'd2, 4'd1, 19'd0, 32'h0000_0003}, 16'd77);
    repeat (20) @(posedge core_clk);
    flush_now();
    repeat (5) @(posedge core_clk);
    busy_percent = 0;
    settle();

    // A decision waiting for an id gets stamp 0 from a flush
    stall_percent = 100;
    expected.push_back("D 4 2 00000021 0");
    push(4'h1, {5'd4, 4'd2, 19'd0, 32'h0000_0021}, 16'd99);
    repeat (10) @(posedge core_clk);
    flush_now();
    repeat (3) @(posedge core_clk);
    stall_percent = 0;
    settle();

    // The flush lands on a held word in two of the directed cases (the packet
    // waiting to commit and the decision waiting for an id), whose finish is then dropped
    if (done_pulses != popped - 2) fail_now($sformatf("%0d words read, %0d finished after the flush cases", popped, done_pulses));
    $display("decisions %0d, writes %0d, commits %0d, discards %0d, finished words %0d", decisions, writes, commits, discards, done_pulses);
    if (decisions < 300 || writes < 200 || commits < 40) begin
      errors++;
      $display("ERROR: too few events");
    end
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
