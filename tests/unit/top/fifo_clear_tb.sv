// Unit testbench of the fronthaul FIFOs and their clear handshake
`timescale 1ns/100fs
module fifo_clear_tb;
  import bfw_pkg::*;

  localparam int CSI_ENTRY_W = STAMP_W + TAG_W + BEAT_W;
  localparam int GRP_ENTRY_W = STAMP_W + GRP_W;

  // Clocks with a random phase between them
  logic core_clk = 1'b0;
  logic fh_clk = 1'b0;
  real  fh_phase;
  int   seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    fh_phase = ($urandom % 1000) * 0.002;
    forever #0.588 core_clk = ~core_clk;
  end

  initial begin
    #(fh_phase);
    forever #1.017 fh_clk = ~fh_clk;
  end

  // Design under test: the front of bfw_top
  logic core_rst_n;
  logic fh_rst_n;
  logic test_mode = 1'b0;
  logic fh_rst_sync_n;
  logic core_rst_sync_n;
  logic port_clear_n;
  logic write_clear;
  logic write_hold;
  logic read_clear;
  logic read_hold;
  logic flush;
  logic csi_read_zero;
  logic grp_read_zero;
  logic csi_write_zero;
  logic grp_write_zero;

  logic                   csi_valid;
  logic [BEAT_W-1:0]      csi_data;
  logic [TAG_W-1:0]       csi_tag;
  logic                   csi_ready;
  logic                   grp_valid;
  logic [GRP_W-1:0]       grp_data;
  logic                   grp_ready;
  logic                   csi_space;
  logic                   csi_write;
  logic [CSI_ENTRY_W-1:0] csi_entry;
  logic                   grp_space;
  logic                   grp_write;
  logic [GRP_ENTRY_W-1:0] grp_entry;
  logic                   csi_fifo_valid;
  logic [CSI_ENTRY_W-1:0] csi_fifo_entry;
  logic                   csi_pop;
  logic                   grp_fifo_valid;
  logic [GRP_ENTRY_W-1:0] grp_fifo_entry;
  logic                   grp_pop;
  logic                   reader_ready;
  logic                   grp_reader_ready;

  reset_sync u_fh_reset_sync (.clk(fh_clk), .rst_n(fh_rst_n), .test_mode(test_mode), .rst_sync_n(fh_rst_sync_n));
  reset_sync u_core_reset_sync (.clk(core_clk), .rst_n(core_rst_n), .test_mode(test_mode), .rst_sync_n(core_rst_sync_n));

  assign port_clear_n = core_rst_n & fh_rst_n;

  fifo_clear u_fifo_clear (
    .fh_clk              (fh_clk),
    .fh_reset            (~fh_rst_sync_n),
    .read_pointers_zero  (csi_read_zero & grp_read_zero),
    .write_clear         (write_clear),
    .write_hold          (write_hold),
    .core_clk            (core_clk),
    .core_reset          (~core_rst_sync_n),
    .write_pointers_zero (csi_write_zero & grp_write_zero),
    .read_clear          (read_clear),
    .read_hold           (read_hold),
    .flush               (flush)
  );

  fronthaul_input u_fronthaul_input (
    .fh_clk (fh_clk), .port_clear_n (port_clear_n), .write_hold (write_hold), .write_clear (write_clear),
    .csi_valid (csi_valid), .csi_data (csi_data), .csi_tag (csi_tag), .csi_ready (csi_ready),
    .grp_valid (grp_valid), .grp_data (grp_data), .grp_ready (grp_ready),
    .csi_space (csi_space), .csi_write (csi_write), .csi_entry (csi_entry),
    .grp_space (grp_space), .grp_write (grp_write), .grp_entry (grp_entry)
  );

  async_fifo #(.WIDTH(CSI_ENTRY_W), .ADDR_W(3)) u_csi_fifo (
    .write_clk (fh_clk), .write_clear (write_clear), .write_enable (csi_write), .write_data (csi_entry),
    .write_space (csi_space), .read_pointer_zero (csi_read_zero),
    .read_clk (core_clk), .read_clear (read_clear), .read_pop (csi_fifo_pop), .read_valid (csi_fifo_valid),
    .read_data (csi_fifo_entry), .write_pointer_zero (csi_write_zero), .scan_en (1'b0)
  );

  async_fifo #(.WIDTH(GRP_ENTRY_W), .ADDR_W(3)) u_grp_fifo (
    .write_clk (fh_clk), .write_clear (write_clear), .write_enable (grp_write), .write_data (grp_entry),
    .write_space (grp_space), .read_pointer_zero (grp_read_zero),
    .read_clk (core_clk), .read_clear (read_clear), .read_pop (grp_fifo_pop), .read_valid (grp_fifo_valid),
    .read_data (grp_fifo_entry), .write_pointer_zero (grp_write_zero), .scan_en (1'b0)
  );

  logic                   csi_fifo_pop;
  logic                   csi_head_valid;
  logic [CSI_ENTRY_W-1:0] csi_head_entry;

  fifo_head #(.WIDTH(CSI_ENTRY_W)) u_csi_head (
    .clk (core_clk), .reset (~core_rst_sync_n), .clear (read_clear), .hold (read_hold),
    .fifo_valid (csi_fifo_valid), .fifo_data (csi_fifo_entry), .fifo_pop (csi_fifo_pop),
    .head_valid (csi_head_valid), .head_data (csi_head_entry), .head_pop (csi_pop)
  );

  assign csi_pop = csi_head_valid & reader_ready;
  logic                   grp_fifo_pop;
  logic                   grp_head_valid;
  logic [GRP_ENTRY_W-1:0] grp_head_entry;

  fifo_head #(.WIDTH(GRP_ENTRY_W)) u_grp_head (
    .clk (core_clk), .reset (~core_rst_sync_n), .clear (read_clear), .hold (read_hold),
    .fifo_valid (grp_fifo_valid), .fifo_data (grp_fifo_entry), .fifo_pop (grp_fifo_pop),
    .head_valid (grp_head_valid), .head_data (grp_head_entry), .head_pop (grp_pop)
  );

  assign grp_pop = grp_head_valid & grp_reader_ready;

  // Scoreboard state
  int errors = 0;
  int csi_next_seq = 1;
  int grp_next_seq = 1;
  int csi_last_read = 0;
  int grp_last_read = 0;
  int csi_floor = 0;
  int grp_floor = 0;
  int csi_reads = 0;
  int grp_reads = 0;
  int csi_gaps = 0;
  int vector_count = 0;
  int group_count = 0;
  int flushes = 0;
  int fh_resets = 0;
  int fh_pulses = 0;
  int stall_percent = 30;
  int read_percent = 70;
  int max_reopen_fh = 0;
  bit traffic = 1'b1;

  task automatic fail(string what);
    errors++;
    if (errors < 10) $display("ERROR %0t: %s", $time, what);
  endtask

  // Fronthaul sender: a new beat whenever the previous one was taken
  always @(posedge fh_clk) begin
    if (csi_valid & csi_ready) begin
      if (!core_rst_n || !fh_rst_n) fail("CSI beat accepted while a reset pin is low");
      if (csi_tag[2:0] == 3'd7) vector_count = vector_count + 1;
      csi_next_seq = csi_next_seq + 1;
    end
    if ((csi_valid & csi_ready) != csi_write) fail("bench and design disagree on a CSI accept");
    if ((csi_valid & csi_ready) && csi_data[31:0] != 32'(csi_next_seq - 1)) fail($sformatf("sender data %0d at accept %0d", csi_data[31:0], csi_next_seq - 1));
    if (csi_write && csi_entry[TAG_W+BEAT_W +: STAMP_W] != STAMP_W'(group_count)) fail("CSI order differs from the group words accepted before it");
    if (grp_valid & grp_ready) begin
      if (!core_rst_n || !fh_rst_n) fail("group word accepted while a reset pin is low");
      grp_next_seq = grp_next_seq + 1;
      group_count = group_count + 1;
    end
    if (write_clear) begin
      vector_count = 0;
      group_count = 0;
    end
  end

  // The stamp model sits on the accepting edge, so it must see this edge's CSI beat
  logic [STAMP_W-1:0] expected_stamp;
  assign expected_stamp = STAMP_W'(vector_count) + STAMP_W'(csi_valid & csi_ready & (csi_tag[2:0] == 3'd7));

  always @(posedge fh_clk) begin
    #0.1;
    if (!traffic || ($urandom % 100) < 20) begin
      csi_valid <= 1'b0;
    end else begin
      csi_valid <= 1'b1;
    end
    csi_data <= BEAT_W'(csi_next_seq);
    csi_tag <= TAG_W'(csi_next_seq % 8);
    grp_valid <= traffic && (($urandom % 100) < 60);
    grp_data <= GRP_W'(grp_next_seq);
  end

  always @(posedge fh_clk) begin
    if (grp_write) begin
      if (grp_entry[GRP_W +: STAMP_W] != expected_stamp) fail($sformatf("stamp %0d, expected %0d", grp_entry[GRP_W +: STAMP_W], expected_stamp));
    end
  end


  // Core reader
  always @(posedge core_clk) begin
    #0.05;
    reader_ready <= ($urandom % 100) < read_percent;
    grp_reader_ready <= ($urandom % 100) < read_percent;
  end

  logic read_clear_before = 1'b0;

  always @(posedge core_clk) begin
    read_clear_before <= read_clear;
    if (read_clear && !read_clear_before) begin
      csi_floor = csi_next_seq;
      grp_floor = grp_next_seq;
    end
    if (csi_pop) begin
      int seq;
      seq = int'(csi_head_entry[31:0]);
      if (seq <= csi_last_read) fail($sformatf("CSI beat %0d read after %0d", seq, csi_last_read));
      if (seq >= csi_next_seq) fail($sformatf("CSI beat %0d read but never accepted", seq));
      if (seq < csi_floor) fail($sformatf("CSI beat %0d read after the clear (floor %0d)", seq, csi_floor));
      if (csi_head_entry[BEAT_W +: 3] != 3'(seq % 8)) fail("CSI tag does not match its data");
      if (seq != csi_last_read + 1) csi_gaps++;
      csi_last_read = seq;
      csi_reads++;
    end
    if (grp_pop) begin
      int seq;
      seq = int'(grp_head_entry[31:0]);
      if (seq <= grp_last_read) fail($sformatf("group word %0d read after %0d", seq, grp_last_read));
      if (seq >= grp_next_seq) fail($sformatf("group word %0d read but never accepted", seq));
      if (seq < grp_floor) fail($sformatf("group word %0d read after the clear (floor %0d)", seq, grp_floor));
      grp_last_read = seq;
      grp_reads++;
    end
    if (flush) flushes++;
  end

  // Ports stay closed while a pin is low
  always @(negedge fh_clk) begin
    if ((!core_rst_n || !fh_rst_n) && (csi_ready || grp_ready)) fail("ready high while a reset pin is low");
  end

  // Reset sequences, with the minimum lengths rounded up to whole cycles
  localparam real FH_MIN_NS = 16.3;
  localparam real CORE_MIN_NS = 14.1;

  task automatic reset_pulse(bit core, bit fh, real length);
    if (core) core_rst_n = 1'b0;
    if (fh) fh_rst_n = 1'b0;
    if (fh && !u_fifo_clear.core_ack) fh_resets++;
    if (fh) fh_pulses++;
    #(length);
    // A pulse of the minimum length has cleared both sides before it ends
    if (length >= (fh ? FH_MIN_NS : CORE_MIN_NS)) begin
      if (u_csi_fifo.write_binary != 0 || u_csi_fifo.read_binary != 0 || u_grp_fifo.write_binary != 0 || u_grp_fifo.read_binary != 0)
        fail("FIFO pointers not clear at the end of a minimum-length reset");
      if (u_fronthaul_input.vector_count != 0 || u_fronthaul_input.group_count != 0) fail("counts not clear at the end of a minimum-length reset");
    end
    core_rst_n = 1'b1;
    fh_rst_n = 1'b1;
  endtask

  task automatic wait_reopen(output int cycles);
    cycles = 0;
    while (!csi_ready) begin
      @(posedge fh_clk);
      cycles++;
      if (cycles > 200) begin
        fail("ports never reopened after a reset");
        break;
      end
    end
  endtask

  task automatic drain_check();
    traffic = 1'b0;
    read_percent = 100;
    repeat (60) @(posedge core_clk);
    if (csi_next_seq > csi_floor && csi_last_read != csi_next_seq - 1) fail($sformatf("CSI not drained: last read %0d, last accepted %0d", csi_last_read, csi_next_seq - 1));
    if (grp_next_seq > grp_floor && grp_last_read != grp_next_seq - 1) fail($sformatf("group not drained: last read %0d, last accepted %0d", grp_last_read, grp_next_seq - 1));
    traffic = 1'b1;
    read_percent = 70;
  endtask


  initial begin
    int reopen;
    int kind;
    real length;
    csi_valid = 1'b0;
    grp_valid = 1'b0;
    reader_ready = 1'b0;
    grp_reader_ready = 1'b0;
    core_rst_n = 1'b1;
    fh_rst_n = 1'b1;
    #0.01;
    core_rst_n = 1'b0;
    fh_rst_n = 1'b0;
    #(FH_MIN_NS);
    core_rst_n = 1'b1;
    fh_rst_n = 1'b1;
    wait_reopen(reopen);
    $display("ports open %0d fh cycles after the power-on reset", reopen);
    flushes = 0;

    // Normal traffic, no gaps allowed
    repeat (400) @(posedge core_clk);
    drain_check();
    if (csi_gaps != 0) fail("CSI beats lost without a reset");

    // Resets at random times in mid-traffic
    for (int i = 0; i < 120; i++) begin
      repeat ($urandom % 60 + 5) @(posedge core_clk);
      // Pin edges sit off the 1 ps grid of the clock edges, so none coincides with one
      #(($urandom % 1000) * 0.001 + 0.0005);
      kind = $urandom % 3;
      case (kind)
        0: length = CORE_MIN_NS;
        1: length = FH_MIN_NS;
        default: length = FH_MIN_NS;
      endcase
      if ($urandom % 4 == 0) length = length + ($urandom % 20);
      if ($urandom % 8 == 0) length = 0.3 + ($urandom % 10) * 0.1;
      reset_pulse(kind != 1, kind != 0, length);
      wait_reopen(reopen);
      if (reopen > max_reopen_fh) max_reopen_fh = reopen;
      if (i % 10 == 9) drain_check();
    end
    drain_check();

    $display("CSI reads %0d, group reads %0d, flushes %0d for %0d fronthaul clears, reopen within %0d fh cycles",
             csi_reads, grp_reads, flushes, fh_resets, max_reopen_fh);
    // A pulse that arrives while the previous acknowledgement is still high
    // shares its flush, since no entry can be read in between.
    if (flushes < fh_resets || flushes > fh_pulses) fail("one flush per fronthaul clear expected");
    if (csi_reads < 1500) fail("too little traffic");
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
