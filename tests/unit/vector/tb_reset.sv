// Four-state reset case: from an unknown start, every handshake output is
// known after a core reset and the tables hold their reset values.
module tb_reset;
  import bfw_pkg::*;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                          core_rst_n;
  logic                          csi_ready;
  logic                          job_drop;
  logic                          feed_req;
  logic [SLICES-1:0]             feed_valid;
  logic                          ret_free;
  logic                          wgt_valid;
  logic [VECTOR_SCAN_CHAINS-1:0] scan_out;
  int passed = 0;
  int failed = 0;

  vector_partition u_dut (
    .core_clk         (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .csi_valid        (1'b0),
    .csi_data         ('0),
    .csi_tag          ('0),
    .csi_order        ('0),
    .csi_ready        (csi_ready),
    .csi_flush        (1'b0),
    .grp_done         (1'b0),
    .cfg_valid        (1'b0),
    .cfg_index        ('0),
    .cfg_value        ('0),
    .cfg_commit       (1'b0),
    .cfg_discard      (1'b0),
    .job_valid        (1'b0),
    .job_id           ('0),
    .job_subband      ('0),
    .job_n            ('0),
    .job_layers       ('0),
    .job_stamp        ('0),
    .job_drop         (job_drop),
    .job_drop_id      (),
    .feed_req         (feed_req),
    .feed_grant       (1'b0),
    .feed_grant_slice ('0),
    .feed_valid       (feed_valid),
    .feed_data        (),
    .ret_valid        (1'b0),
    .ret_data         ('0),
    .ret_free         (ret_free),
    .wgt_valid        (wgt_valid),
    .wgt_data         (),
    .wgt_header       (),
    .wgt_job          (),
    .wgt_ready        (1'b1)
  );

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    // The shortest core reset of the specification is about eleven cycles.
    repeat (11) @(posedge clk);
    core_rst_n <= 1'b1;
    repeat (30) @(posedge clk);
    check("csi_ready known and high", csi_ready === 1'b1);
    check("job_drop low", job_drop === 1'b0);
    check("feed_req low", feed_req === 1'b0);
    check("feed_valid low", feed_valid === '0);
    check("ret_free low", ret_free === 1'b0);
    check("wgt_valid low", wgt_valid === 1'b0);
    check("scan_out tied low", scan_out === '0);
    for (int i = 0; i < 64; i++) begin
      logic [15:0] expected;
      expected = (i < 16) ? 16'h0000 : (i < 32) ? 16'h2000 : 16'hFFFF;
      check($sformatf("table entry %0d reset value", i), u_dut.u_tables.active_q[i] === expected);
    end
    $display("reset: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
