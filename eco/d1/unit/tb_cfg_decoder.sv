// Idle words at the group decoder, against the packet rules and a cycle model of its ports.
module tb_cfg_decoder;
  import bfw_pkg::*;

  localparam logic [3:0] IDLE = 4'hF;
  localparam int RESET_CYCLES = 3;
  localparam int QUIET_CYCLES = 4;
  localparam int RANDOM_WORDS = 20000;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                       reset;
  logic                       grp_valid;
  logic [STAMP_W+GRP_W-1:0]   grp_entry;
  logic                       grp_pop;
  logic                       flush;
  logic                       id_available;
  logic                       pool_empty;
  logic                       decision_valid;
  logic [SUBBAND_W-1:0]       decision_subband;
  logic [N_W-1:0]             decision_n;
  logic [4*MAX_LAYERS-1:0]    decision_layers;
  logic [STAMP_W-1:0]         decision_stamp;
  logic                       cfg_valid;
  logic [CFG_INDEX_W-1:0]     cfg_index;
  logic [CFG_VALUE_W-1:0]     cfg_value;
  logic                       cfg_commit;
  logic                       cfg_discard;
  logic                       grp_done;

  cfg_decoder u_dut (
    .core_clk         (clk),
    .reset            (reset),
    .grp_valid        (grp_valid),
    .grp_entry        (grp_entry),
    .grp_pop          (grp_pop),
    .flush            (flush),
    .id_available     (id_available),
    .pool_empty       (pool_empty),
    .decision_valid   (decision_valid),
    .decision_subband (decision_subband),
    .decision_n       (decision_n),
    .decision_layers  (decision_layers),
    .decision_stamp   (decision_stamp),
    .cfg_valid        (cfg_valid),
    .cfg_index        (cfg_index),
    .cfg_value        (cfg_value),
    .cfg_commit       (cfg_commit),
    .cfg_discard      (cfg_discard),
    .grp_done         (grp_done)
  );

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int report_limit = 30;
  int seed = 1;
  string phase = "start";

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (report_limit > 0) begin
        $display("FAIL cycle %0d, %s: %s", cycle, phase, name);
        report_limit--;
      end
    end
  endtask

  function automatic int random_below(input int limit);
    return $unsigned($random(seed)) % limit;
  endfunction

  // Words
  function automatic logic [63:0] decision_word(input int subband, input int n, input logic [31:0] slots);
    return {GRP_DECISION, 5'(subband), 4'(n), 19'(random_below(1 << 19)), slots};
  endfunction

  function automatic logic [63:0] header_word(input int count);
    return {GRP_CFG_HEADER, 53'({$random(seed), $random(seed)}), 7'(count)};
  endfunction

  function automatic logic [63:0] payload_word(input int index, input logic [15:0] value);
    return {GRP_CFG_PAYLOAD, 6'(random_below(64)), 6'(index), 32'($random(seed)), value};
  endfunction

  // Idle words carry noise, or the fields of another word type
  function automatic logic [63:0] idle_word();
    logic [63:0] word;
    case (random_below(4))
      0: word = decision_word(random_below(SUBBANDS), 1 + random_below(MAX_LAYERS), 32'h7654_3210);
      1: word = header_word(1 + random_below(64));
      2: word = payload_word(random_below(64), 16'($random(seed)));
      default: word = {$random(seed), $random(seed)};
    endcase
    word[63:60] = IDLE;
    return word;
  endfunction

  function automatic logic [63:0] other_word(input logic [3:0] kind);
    logic [63:0] word;
    word = {$random(seed), $random(seed)};
    word[63:60] = kind;
    return word;
  endfunction

  // Distinct UE-layers in the first n slots, and slots that repeat one there.
  // Slots from n on are ignored, so they may repeat any other.
  function automatic logic [31:0] good_slots(input int n);
    logic [31:0] slots;
    int start;
    start = random_below(UE_LAYERS);
    for (int slot = 0; slot < MAX_LAYERS; slot++) begin
      if (slot < n) slots[4*slot +: 4] = 4'(start + slot);
      else if (random_below(2) == 0) slots[4*slot +: 4] = slots[4*random_below(slot) +: 4];
      else slots[4*slot +: 4] = 4'(random_below(UE_LAYERS));
    end
    return slots;
  endfunction

  function automatic logic [31:0] repeated_slots(input int n);
    logic [31:0] slots;
    int first;
    int second;
    slots = good_slots(n);
    first = random_below(n - 1);
    second = first + 1 + random_below(n - 1 - first);
    slots[4*second +: 4] = slots[4*first +: 4];
    return slots;
  endfunction

  function automatic logic [63:0] good_decision();
    int n;
    n = 1 + random_below(MAX_LAYERS);
    return decision_word(random_below(SUBBANDS), n, good_slots(n));
  endfunction

  // Fails its check in one of four ways
  function automatic logic [63:0] bad_decision();
    int n;
    n = 2 + random_below(MAX_LAYERS - 1);
    case (random_below(4))
      0: return decision_word(SUBBANDS + random_below(32 - SUBBANDS), n, good_slots(n));
      1: return decision_word(random_below(SUBBANDS), 0, good_slots(n));
      2: return decision_word(random_below(SUBBANDS), MAX_LAYERS + 1 + random_below(15 - MAX_LAYERS), good_slots(n));
      default: return decision_word(random_below(SUBBANDS), n, repeated_slots(n));
    endcase
  endfunction

  function automatic bit decision_ok(input logic [63:0] word);
    int n;
    n = int'(word[54:51]);
    if (word[59:55] >= SUBBANDS || n == 0 || n > MAX_LAYERS) return 1'b0;
    for (int a = 0; a < n; a++) begin
      for (int b = a + 1; b < n; b++) if (word[4*a +: 4] == word[4*b +: 4]) return 1'b0;
    end
    return 1'b1;
  endfunction

  //--------------------------------------------------------------------------
  // Cycle model of the ports. A word is loaded when it is popped and finished
  // in the next cycle unless a commit is pending or a valid decision waits for
  // a job id. Only a payload word, and from D1 an idle word, leaves an open
  // packet open.
  //--------------------------------------------------------------------------

  bit          model_held;
  logic [63:0] model_word;
  logic [15:0] model_stamp;
  bit          model_counted;
  bit          model_open;
  int          model_remaining;
  bit          model_commit_wait;
  bit          model_done_owed;
  bit          model_cfg_valid;
  logic [5:0]  model_cfg_index;
  logic [15:0] model_cfg_value;
  bit          model_cfg_commit;
  bit          model_cfg_discard;
  bit          model_grp_done;

  // This cycle's decisions, which the directed checks read
  bit          now_idle_finished;
  bit          now_decision;

  function automatic void model_reset();
    model_held = 1'b0;
    model_counted = 1'b0;
    model_open = 1'b0;
    model_remaining = 0;
    model_commit_wait = 1'b0;
    model_done_owed = 1'b0;
    model_cfg_valid = 1'b0;
    model_cfg_commit = 1'b0;
    model_cfg_discard = 1'b0;
    model_grp_done = 1'b0;
  endfunction

  // Combinational outputs against the model, then the model's next state
  task automatic model_cycle();
    logic [3:0] kind;
    bit is_decision;
    bit is_header;
    bit is_payload;
    bit is_idle;
    bit stall;
    bit consume;
    bit take;
    bit packet_done;
    bit pop;
    bit decision;
    bit commit_now;
    int count;

    kind = model_word[63:60];
    is_decision = model_held && kind == GRP_DECISION;
    is_header = model_held && kind == GRP_CFG_HEADER;
    is_payload = model_held && kind == GRP_CFG_PAYLOAD;
    is_idle = model_held && kind == IDLE;
    stall = is_decision && decision_ok(model_word) && !id_available;
    consume = model_held && !model_commit_wait && !stall;
    take = consume && is_payload && model_open && !flush;
    packet_done = take && model_remaining == 1;
    pop = grp_valid && (!model_held || consume) && !model_commit_wait && !packet_done;
    decision = consume && is_decision && decision_ok(model_word);
    commit_now = model_commit_wait && pool_empty;

    check($sformatf("grp_pop %b, expected %b", grp_pop, pop), grp_pop === pop);
    check($sformatf("decision_valid %b, expected %b (held word %h)", decision_valid, decision, model_word),
          decision_valid === decision);
    if (decision) begin
      check($sformatf("decision fields %h %h %h, expected from %h", decision_subband, decision_n, decision_layers,
                      model_word),
            decision_subband === model_word[59:55] && decision_n === model_word[54:51]
            && decision_layers === model_word[31:0]);
      check($sformatf("decision_stamp %h, expected %h", decision_stamp, flush ? 16'h0 : model_stamp),
            decision_stamp === (flush ? 16'h0 : model_stamp));
    end
    now_idle_finished = consume && is_idle;
    now_decision = decision;

    // Registered outputs of the next cycle
    model_cfg_valid = take;
    if (take) begin
      model_cfg_index = model_word[53:48];
      model_cfg_value = model_word[15:0];
    end
    model_cfg_commit = commit_now;
    model_cfg_discard = (consume && is_header)
                      || (model_open && flush)
                      || (model_open && model_held && !model_commit_wait && !is_payload && !is_idle);
    model_grp_done = !flush && ((consume && model_counted && !packet_done) || (commit_now && model_done_owed));

    // Finished words and the commit's grp_done
    if (packet_done) model_done_owed = model_counted && !flush;
    else if (flush || commit_now) model_done_owed = 1'b0;

    // Packet state
    if (consume && is_header) begin
      count = int'(model_word[6:0]);
      model_open = count >= 1 && count <= 64;
      model_remaining = count;
    end else if (packet_done) begin
      model_open = 1'b0;
      model_commit_wait = 1'b1;
    end else if (take) begin
      model_remaining--;
    end else if (flush || (model_held && !model_commit_wait && !is_payload && !is_idle)) begin
      model_open = 1'b0;
    end
    if (commit_now) model_commit_wait = 1'b0;

    // Held word
    if (pop) model_counted = 1'b1;
    else if (flush) model_counted = 1'b0;
    if (pop) begin
      model_held = 1'b1;
      model_word = grp_entry[GRP_W-1:0];
      model_stamp = grp_entry[STAMP_W+GRP_W-1:GRP_W];
    end else begin
      if (consume) model_held = 1'b0;
      if (flush) model_stamp = '0;
    end
  endtask

  task automatic check_registered();
    check($sformatf("cfg_valid %b, expected %b", cfg_valid, model_cfg_valid), cfg_valid === model_cfg_valid);
    if (model_cfg_valid) begin
      check($sformatf("cfg write %h = %h, expected %h = %h", cfg_index, cfg_value, model_cfg_index, model_cfg_value),
            cfg_index === model_cfg_index && cfg_value === model_cfg_value);
    end
    check($sformatf("cfg_commit %b, expected %b", cfg_commit, model_cfg_commit), cfg_commit === model_cfg_commit);
    check($sformatf("cfg_discard %b, expected %b", cfg_discard, model_cfg_discard), cfg_discard === model_cfg_discard);
    check($sformatf("grp_done %b, expected %b", grp_done, model_grp_done), grp_done === model_grp_done);
  endtask

  //--------------------------------------------------------------------------
  // Driver: the FIFO head offers a word until it is popped. A flush clears the
  // FIFO and hides its head for that cycle and the two after.
  //--------------------------------------------------------------------------

  logic [63:0] queue [$];
  int gap_percent = 0;
  bit free_id = 1'b1;
  bit free_pool = 1'b1;
  int hidden = 0;
  bit offered = 1'b0;
  logic [15:0] offered_stamp;

  // Outputs seen since the last clear_counts, for the rule checks
  int seen_writes;
  int seen_commits;
  int seen_discards;
  int seen_done;
  int seen_decisions;
  int idle_finished;
  int idle_done_missing;
  int idle_discards;
  bit idle_finished_last;
  bit idle_open_last;

  function automatic void clear_counts();
    seen_writes = 0;
    seen_commits = 0;
    seen_discards = 0;
    seen_done = 0;
    seen_decisions = 0;
    idle_finished = 0;
    idle_done_missing = 0;
    idle_discards = 0;
  endfunction

  // One cycle: registered outputs, then new inputs, then the model
  task automatic tick(input bit flush_now = 1'b0);
    @(negedge clk);
    cycle++;
    if (!reset) begin
      check_registered();
      seen_writes += int'(cfg_valid === 1'b1);
      seen_commits += int'(cfg_commit === 1'b1);
      seen_discards += int'(cfg_discard === 1'b1);
      seen_done += int'(grp_done === 1'b1);

      // Every idle word finished gives grp_done, and an idle word never drops a packet
      if (idle_finished_last) begin
        if (grp_done !== 1'b1) idle_done_missing++;
        if (idle_open_last && cfg_discard !== 1'b0) idle_discards++;
      end
    end

    flush = flush_now;
    id_available = free_id;
    pool_empty = free_pool;
    if (flush_now) begin
      queue.delete();
      offered = 1'b0;
      hidden = 3;
    end
    if (hidden > 0) hidden--;
    if (!offered && queue.size() > 0 && hidden == 0 && random_below(100) >= gap_percent) begin
      offered = 1'b1;
      offered_stamp = 16'($random(seed));
    end
    grp_valid = offered && !flush_now && hidden == 0;
    grp_entry = grp_valid ? {offered_stamp, queue[0]} : {$random(seed), $random(seed), $random(seed)};

    #0.1;
    if (!reset) begin
      idle_open_last = model_open;
      model_cycle();
      idle_finished_last = now_idle_finished && !flush_now;
      idle_finished += int'(now_idle_finished && !flush_now);
      seen_decisions += int'(now_decision);
      // The head follows the decoder's own pop, so that a miss does not repeat a word
      if (grp_valid && grp_pop === 1'b1) begin
        void'(queue.pop_front());
        offered = 1'b0;
      end
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    reset = 1'b1;
    grp_valid = 1'b0;
    flush = 1'b0;
    queue.delete();
    offered = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    model_reset();
    idle_finished_last = 1'b0;
    reset = 1'b0;
  endtask

  // Runs until the queue is empty and the decoder has held no word for a few cycles
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      tick();
      if (queue.size() == 0 && !model_held && !model_commit_wait) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic send(input logic [63:0] word);
    queue.push_back(word);
  endtask

  task automatic expect_counts(input string rule, input int writes, input int commits, input int discards,
                               input int done, input int decisions);
    check($sformatf("%s: %0d cfg_valid, %0d cfg_commit, %0d cfg_discard, %0d grp_done, %0d decisions; expected %0d, %0d, %0d, %0d, %0d",
                    rule, seen_writes, seen_commits, seen_discards, seen_done, seen_decisions,
                    writes, commits, discards, done, decisions),
          seen_writes == writes && seen_commits == commits && seen_discards == discards && seen_done == done
          && seen_decisions == decisions);
    check($sformatf("%s: %0d of %0d idle words without grp_done", rule, idle_done_missing, idle_finished),
          idle_done_missing == 0);
    check($sformatf("%s: %0d idle words dropped an open packet", rule, idle_discards), idle_discards == 0);
  endtask

  //--------------------------------------------------------------------------
  // Directed cases. Each lists the outputs that its words must give with a
  // free job id and no job in flight.
  //--------------------------------------------------------------------------

  task automatic start_case(input string name);
    settle();
    phase = name;
    clear_counts();
  endtask

  // A packet of count payload words with idle words ahead of payload word `position`
  task automatic packet_with_idle(input int count, input int position, input int idles);
    send(header_word(count));
    for (int k = 0; k < count; k++) begin
      if (k == position) repeat (idles) send(idle_word());
      send(payload_word(random_below(64), 16'($random(seed))));
    end
  endtask

  // Sends a word and flushes in the cycle after its pop, in which it is held
  task automatic flush_while_held(input logic [63:0] word);
    int waited;
    send(word);
    waited = 0;
    while (queue.size() > 0 && waited < 50) begin
      tick();
      waited++;
    end
    check("word popped before the flush", queue.size() == 0);
    check("word held as the flush comes", model_held && model_word == word);
    tick(1'b1);
  endtask

  task automatic flush_with_idle_held(input bit packet);
    start_case(packet ? "flush while an idle word is held in a packet" : "flush while an idle word is held, no packet");
    if (packet) begin
      send(header_word(3));
      send(payload_word(5, 16'h1234));
    end
    flush_while_held(idle_word());
    send(payload_word(6, 16'h5678));
    send(payload_word(7, 16'h9ABC));
    settle();
    if (packet) expect_counts("the flush drops the packet, the idle word gives no grp_done, later payload is stray",
                              1, 0, 2, 4, 0);
    else expect_counts("the flush drops nothing, the idle word gives no grp_done, payload is stray", 0, 0, 0, 2, 0);
  endtask

  task automatic directed();
    logic [63:0] decision;
    int odd_counts [3] = '{0, 65, 127};

    start_case("idle words outside packets");
    repeat (3) send(idle_word());
    settle();
    expect_counts("idle words are discarded with grp_done each", 0, 0, 0, 3, 0);

    for (int position = 0; position < 3; position++) begin
      start_case($sformatf("idle word before payload word %0d of 3", position));
      packet_with_idle(3, position, 1);
      settle();
      expect_counts("the packet commits with its three writes", 3, 1, 1, 5, 0);
    end

    start_case("idle words around every payload word");
    send(header_word(2));
    repeat (4) send(idle_word());
    send(payload_word(16, 16'h0100));
    repeat (4) send(idle_word());
    send(payload_word(17, 16'h0200));
    repeat (2) send(idle_word());
    settle();
    expect_counts("two payload words complete the packet, ten idle words give ten grp_done", 2, 1, 1, 13, 0);

    start_case("idle words are not counted as payload");
    send(header_word(2));
    send(payload_word(16, 16'h0100));
    repeat (5) send(idle_word());
    settle();
    expect_counts("the packet waits for its second payload word", 1, 0, 1, 7, 0);
    check("the packet is still open", model_open);
    send(payload_word(17, 16'h0200));
    settle();
    expect_counts("the second payload word completes it", 2, 1, 1, 8, 0);

    start_case("idle words while a complete packet waits to commit");
    free_pool = 1'b0;
    packet_with_idle(1, 0, 1);
    repeat (3) send(idle_word());
    repeat (20) tick();
    check("no commit while a job is in flight", seen_commits == 0);
    check("idle words wait in the FIFO", queue.size() == 3);
    free_pool = 1'b1;
    settle();
    expect_counts("the commit, then the idle words", 1, 1, 1, 6, 0);

    flush_with_idle_held(1'b1);
    flush_with_idle_held(1'b0);

    start_case("flush while a payload word is held in a packet");
    send(header_word(3));
    send(payload_word(8, 16'h0008));
    flush_while_held(payload_word(9, 16'h0009));
    send(idle_word());
    send(payload_word(10, 16'h000A));
    settle();
    expect_counts("the held payload word is not written, the packet is dropped", 1, 0, 2, 4, 0);

    start_case("a flush with a packet open and no word held");
    send(header_word(2));
    send(payload_word(3, 16'h0003));
    settle();
    tick(1'b1);
    send(idle_word());
    send(payload_word(4, 16'h0004));
    settle();
    expect_counts("the flush drops the packet", 1, 0, 2, 4, 0);

    start_case("type 4'hE in a packet");
    send(header_word(2));
    send(payload_word(1, 16'h0001));
    send(other_word(4'hE));
    send(payload_word(2, 16'h0002));
    settle();
    expect_counts("4'hE drops the packet, the last payload word is stray", 1, 0, 2, 4, 0);

    for (int kind = 0; kind < 15; kind++) begin
      if (kind >= 1 && kind <= 3) continue;
      start_case($sformatf("type %0h with idle words beside it in a packet", kind));
      send(header_word(2));
      send(payload_word(1, 16'h0001));
      send(idle_word());
      send(other_word(4'(kind)));
      send(idle_word());
      send(payload_word(2, 16'h0002));
      settle();
      expect_counts("the word drops the packet, the idle words do not", 1, 0, 2, 6, 0);
    end

    start_case("failing decision, then idle word, in a packet");
    send(header_word(2));
    send(payload_word(1, 16'h0001));
    send(bad_decision());
    send(idle_word());
    send(payload_word(2, 16'h0002));
    settle();
    expect_counts("the decision drops the packet and no job", 1, 0, 2, 5, 0);

    start_case("idle word, then failing decision, in a packet");
    send(header_word(2));
    send(payload_word(1, 16'h0001));
    send(idle_word());
    send(bad_decision());
    send(payload_word(2, 16'h0002));
    settle();
    expect_counts("the decision drops the packet and no job", 1, 0, 2, 5, 0);

    start_case("idle word, then valid decision, in a packet");
    send(header_word(2));
    send(payload_word(1, 16'h0001));
    send(idle_word());
    send(good_decision());
    send(payload_word(2, 16'h0002));
    settle();
    expect_counts("the decision drops the packet and is taken", 1, 0, 2, 5, 1);

    start_case("valid decision, then idle word, in a packet");
    send(header_word(2));
    send(payload_word(1, 16'h0001));
    send(good_decision());
    send(idle_word());
    send(payload_word(2, 16'h0002));
    settle();
    expect_counts("the decision drops the packet and is taken", 1, 0, 2, 5, 1);

    start_case("idle words between decisions");
    for (int k = 0; k < 8; k++) begin
      send(bad_decision());
      send(idle_word());
      send(good_decision());
      send(idle_word());
    end
    settle();
    expect_counts("only the valid decisions are taken", 0, 0, 0, 32, 8);

    start_case("every failing check next to an idle word");
    for (int way = 0; way < 4; way++) begin
      for (int n = 2; n <= MAX_LAYERS; n++) begin
        send(idle_word());
        decision = decision_word(way == 0 ? SUBBANDS : 3, way == 1 ? 0 : way == 2 ? 9 : n,
                                 way == 3 ? repeated_slots(n) : good_slots(n));
        send(decision);
        send(idle_word());
      end
    end
    settle();
    expect_counts("no decision is taken", 0, 0, 0, 84, 0);

    start_case("decision waiting for a job id, then idle words, in a packet");
    free_id = 1'b0;
    send(header_word(2));
    send(payload_word(1, 16'h0001));
    send(good_decision());
    repeat (2) send(idle_word());
    repeat (12) tick();
    check("the decision waits", seen_decisions == 0);
    free_id = 1'b1;
    settle();
    expect_counts("the waiting decision drops the packet and is then taken", 1, 0, 2, 5, 1);

    start_case("headers that open no packet, with idle words after them");
    foreach (odd_counts[k]) begin
      send(header_word(odd_counts[k]));
      send(idle_word());
      send(payload_word(k, 16'(k)));
    end
    settle();
    expect_counts("no packet opens, so the payload words are stray", 0, 0, 3, 9, 0);

    start_case("flush while a decision waits for a job id, then an idle word");
    free_id = 1'b0;
    send(good_decision());
    repeat (4) tick();
    check("the decision waits", model_held && seen_decisions == 0);
    tick(1'b1);
    send(idle_word());
    repeat (4) tick();
    free_id = 1'b1;
    settle();
    expect_counts("the decision is taken with stamp 0 and no grp_done, the idle word gives one", 0, 0, 0, 1, 1);

    start_case("core reset with an idle word in an open packet");
    send(header_word(2));
    send(payload_word(1, 16'h0001));
    send(idle_word());
    settle();
    core_reset();
    clear_counts();
    send(payload_word(2, 16'h0002));
    send(idle_word());
    settle();
    expect_counts("the reset closed the packet", 0, 0, 0, 2, 0);
  endtask

  //--------------------------------------------------------------------------
  // Random words under random job ids, jobs in flight, gaps, flushes and resets
  //--------------------------------------------------------------------------

  task automatic random_words();
    int pick;
    int sent;
    phase = "random words";
    gap_percent = 20;
    sent = 0;
    while (sent < RANDOM_WORDS) begin
      if (queue.size() < 3 && random_below(4) != 0) begin
        pick = random_below(100);
        if (pick < 25) send(idle_word());
        else if (pick < 50) send(payload_word(random_below(64), 16'($random(seed))));
        else if (pick < 62) send(header_word(random_below(8) == 0 ? random_below(128) : 1 + random_below(6)));
        else if (pick < 74) send(good_decision());
        else if (pick < 86) send(bad_decision());
        else send(other_word(4'(4 + random_below(11))));
        sent++;
      end
      if (random_below(8) == 0) free_id = !free_id;
      free_pool = random_below(3) != 0;
      tick(random_below(100) == 0);
      if (random_below(3000) == 0) core_reset();
    end
    free_id = 1'b1;
    free_pool = 1'b1;
    settle();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    grp_valid = 1'b0;
    grp_entry = '0;
    flush = 1'b0;
    id_available = 1'b1;
    pool_empty = 1'b1;
    core_reset();
    directed();
    random_words();
    phase = "end";
    $display("cfg_decoder: %0d passed, %0d failed", passed, failed);
    $display("%s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
