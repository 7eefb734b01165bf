// Port mute bits of table_regs against a model of the staged and active tables.
module tb_table_regs;
  import bfw_pkg::*;

  localparam int RESET_CYCLES = 11;
  localparam int RANDOM_PACKETS = 400;
  // A commit reaches the active table two cycles after cfg_commit (the port
  // register, then the copy). In between either table is accepted here, and
  // the exact edge is checked against pa_value, which reads the same table.
  localparam int COMMIT_WINDOW = 2;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                   rst_n;
  logic                   cfg_valid;
  logic [CFG_INDEX_W-1:0] cfg_index;
  logic [CFG_VALUE_W-1:0] cfg_value;
  logic                   cfg_commit;
  logic                   cfg_discard;
  logic [4:0]             pa_port;
  logic [CFG_VALUE_W-1:0] pa_value;
  logic [PORTS-1:0]       pa_mute;

  table_regs u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cfg_valid    (cfg_valid),
    .cfg_index    (cfg_index),
    .cfg_value    (cfg_value),
    .cfg_commit   (cfg_commit),
    .cfg_discard  (cfg_discard),
    .lambda_layer (4'd0),
    .lambda_value (),
    .power_layer  (4'd0),
    .power_value  (),
    .pa_port      (pa_port),
    .pa_value     (pa_value),
    .pa_mute      (pa_mute)
  );

  // Table model
  logic [15:0] staged [64];
  logic        marked [64];
  logic [15:0] active [64];

  function automatic logic [15:0] reset_value(input int index);
    return (index < CFG_POWER_BASE) ? 16'h0000 : (index < CFG_PA_BASE) ? 16'h2000 : 16'hFFFF;
  endfunction

  function automatic logic [PORTS-1:0] model_mute();
    logic [PORTS-1:0] mute;
    for (int p = 0; p < PORTS; p++) mute[p] = active[CFG_PA_BASE + p] == 16'd0;
    return mute;
  endfunction

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int report_limit = 20;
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

  // Output checks, once a cycle before the inputs change
  logic [PORTS-1:0] earlier_mute;
  int window = 0;
  bit in_reset = 1'b1;

  task automatic check_outputs();
    logic [PORTS-1:0] expected;
    expected = model_mute();
    if (!in_reset) begin
      if (window > 0) begin
        check($sformatf("pa_mute %h is neither %h (before the commit) nor %h (after it)",
                        pa_mute, earlier_mute, expected),
              pa_mute === earlier_mute || pa_mute === expected);
        window--;
      end else begin
        check($sformatf("pa_mute %h, expected %h", pa_mute, expected), pa_mute === expected);
      end
      check($sformatf("pa_mute[%0d] = %b with pa_value %h", pa_port, pa_mute[pa_port], pa_value),
            pa_mute[pa_port] === (pa_value == 16'd0));
    end
  endtask

  // Drive one cycle: checks first, then the next inputs
  task automatic tick(input bit valid, input int index, input logic [15:0] value, input bit commit, input bit discard);
    @(negedge clk);
    cycle++;
    check_outputs();
    cfg_valid = valid;
    cfg_index = 6'(index);
    cfg_value = value;
    cfg_commit = commit;
    cfg_discard = discard;
    pa_port = 5'($random(seed));

    if (commit) begin
      earlier_mute = model_mute();
      for (int i = 0; i < 64; i++) begin
        if (marked[i]) active[i] = staged[i];
        marked[i] = 1'b0;
      end
      window = COMMIT_WINDOW;
    end
    if (discard) begin
      for (int i = 0; i < 64; i++) marked[i] = 1'b0;
    end else if (valid) begin
      staged[index] = value;
      marked[index] = 1'b1;
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) tick(1'b0, 0, 16'd0, 1'b0, 1'b0);
  endtask

  task automatic write(input int index, input logic [15:0] value);
    tick(1'b1, index, value, 1'b0, 1'b0);
  endtask

  task automatic write_port(input int port, input logic [15:0] value);
    write(CFG_PA_BASE + port, value);
  endtask

  task automatic commit();
    tick(1'b0, 0, 16'd0, 1'b1, 1'b0);
    idle(COMMIT_WINDOW + 2);
  endtask

  task automatic discard();
    tick(1'b0, 0, 16'd0, 1'b0, 1'b1);
  endtask

  task automatic core_reset();
    @(negedge clk);
    in_reset = 1'b1;
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_commit = 1'b0;
    cfg_discard = 1'b0;
    for (int i = 0; i < 64; i++) begin
      staged[i] = reset_value(i);
      marked[i] = 1'b0;
      active[i] = reset_value(i);
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    window = 0;
    check($sformatf("pa_mute %h at the end of reset", pa_mute), pa_mute === '0);
  endtask

  function automatic bit mute_is(input logic [PORTS-1:0] expected);
    return pa_mute === expected;
  endfunction

  // Directed cases
  task automatic directed();
    phase = "reset state";
    idle(4);
    check("no port muted after reset", mute_is('0));
    for (int p = 0; p < PORTS; p++) begin
      @(negedge clk);
      pa_port = 5'(p);
      @(posedge clk);
      check($sformatf("PA limit of port %0d is FFFF after reset", p), pa_value === 16'hFFFF);
    end

    phase = "write then commit";
    discard();
    write_port(5, 16'd0);
    idle(6);
    check("port 5 not muted before the commit", mute_is('0));
    commit();
    check("port 5 muted after the commit", mute_is(32'h0000_0020));

    phase = "write then discard";
    discard();
    write_port(9, 16'd0);
    write_port(10, 16'd0);
    idle(3);
    discard();
    idle(3);
    commit();
    check("dropped packet changes nothing at a later commit", mute_is(32'h0000_0020));

    phase = "header drops an open packet";
    discard();
    write_port(3, 16'd0);
    discard();
    write_port(4, 16'd0);
    commit();
    check("only the second packet's port muted", mute_is(32'h0000_0030));

    phase = "write and discard in one cycle";
    discard();
    write_port(6, 16'd0);
    tick(1'b1, CFG_PA_BASE + 7, 16'd0, 1'b0, 1'b1);
    commit();
    check("both writes dropped with their packet", mute_is(32'h0000_0030));

    phase = "zero then non-zero before commit";
    discard();
    write_port(12, 16'd0);
    write_port(12, 16'h0001);
    commit();
    check("the later, non-zero value kept", mute_is(32'h0000_0030));

    phase = "non-zero then zero before commit";
    discard();
    write_port(13, 16'h8000);
    idle(2);
    write_port(13, 16'd0);
    commit();
    check("the later, zero value kept", mute_is(32'h0000_2030));

    phase = "commit right after the last write";
    discard();
    write_port(14, 16'd0);
    commit();
    check("port 14 muted", mute_is(32'h0000_6030));

    phase = "several ports";
    discard();
    write_port(0, 16'd0);
    write_port(31, 16'd0);
    write_port(16, 16'd0);
    write_port(17, 16'h0010);
    write_port(27, 16'd0);
    commit();
    check("ports 0, 16, 27 and 31 added", mute_is(32'h8801_6031));

    phase = "unmute by a later commit";
    discard();
    write_port(5, 16'h0100);
    write_port(31, 16'hFFFF);
    write_port(16, 16'd0);
    commit();
    check("ports 5 and 31 unmuted, 16 stays", mute_is(32'h0801_6011));

    phase = "lambda and power entries";
    discard();
    for (int i = 0; i < CFG_PA_BASE; i++) write(i, 16'd0);
    commit();
    check("zero lambdas and powers mute nothing new", mute_is(32'h0801_6011));

    phase = "single-bit limits";
    for (int b = 0; b < 16; b++) begin
      discard();
      write_port(5, 16'(1 << b));
      write_port(31 - b, 16'(1 << b));
      commit();
    end
    check("a limit with one bit set mutes nothing", mute_is(32'h0000_6011));

    phase = "all ports";
    discard();
    for (int p = 0; p < PORTS; p++) write_port(p, 16'd0);
    commit();
    check("every port muted", mute_is('1));

    phase = "all ports unmuted";
    discard();
    for (int p = 0; p < PORTS; p++) write_port(p, 16'(p + 1));
    commit();
    check("every port unmuted", mute_is('0));

    phase = "reset with muted ports and a staged write";
    discard();
    write_port(20, 16'd0);
    commit();
    discard();
    write_port(21, 16'd0);
    core_reset();
    idle(2);
    check("no port muted after the second reset", mute_is('0));
    commit();
    check("reset discarded the staged write", mute_is('0));
  endtask

  // Random packets, mostly PA entries and many zeros
  task automatic random_packets();
    int count;
    int index;
    logic [15:0] value;
    phase = "random packets";
    for (int packet = 0; packet < RANDOM_PACKETS; packet++) begin
      discard();
      count = 1 + $unsigned($random(seed)) % 12;
      for (int word = 0; word < count; word++) begin
        index = ($unsigned($random(seed)) % 8 == 0) ? $unsigned($random(seed)) % 64
              : CFG_PA_BASE + $unsigned($random(seed)) % PORTS;
        value = ($unsigned($random(seed)) % 2 == 0) ? 16'd0 : 16'($random(seed));
        write(index, value);
        if ($unsigned($random(seed)) % 4 == 0) idle($unsigned($random(seed)) % 3);
      end
      case ($unsigned($random(seed)) % 4)
        0: discard();
        1: begin
          idle($unsigned($random(seed)) % 5);
        end
        default: begin
          idle($unsigned($random(seed)) % 3);
          commit();
        end
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cfg_index = '0;
    cfg_value = '0;
    pa_port = '0;
    core_reset();
    directed();
    random_packets();
    phase = "end";
    idle(4);
    $display("table_regs: %0d passed, %0d failed", passed, failed);
    $display("%s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
