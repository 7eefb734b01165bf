{
  "top": "bfw_top",
  "files": [
    "rtl/common/bfw_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/sram_2p_128x64.sv",
    "rtl/qr_slice/qr_coefficient.sv",
    "rtl/qr_slice/qr_combine.sv",
    "rtl/qr_slice/qr_csa_tree.sv",
    "rtl/qr_slice/qr_feed_rx.sv",
    "rtl/qr_slice/qr_gated_register.sv",
    "rtl/qr_slice/qr_lane.sv",
    "rtl/qr_slice/qr_matrix_store.sv",
    "rtl/qr_slice/qr_multiply_rows.sv",
    "rtl/qr_slice/qr_pivot_weight.sv",
    "rtl/qr_slice/qr_prefix_adder.sv",
    "rtl/qr_slice/qr_product_rows.sv",
    "rtl/qr_slice/qr_return_tx.sv",
    "rtl/qr_slice/qr_rsqrt.sv",
    "rtl/qr_slice/qr_scalar_multiply.sv",
    "rtl/qr_slice/qr_sequencer.sv",
    "rtl/qr_slice/qr_slice.sv",
    "rtl/qr_slice/qr_weight_scale.sv",
    "rtl/common/sram_sp_256x128.sv",
    "rtl/common/sram_sp_64x256.sv",
    "rtl/vector/csi_rx.sv",
    "rtl/vector/job_table.sv",
    "rtl/vector/norm_lane.sv",
    "rtl/vector/norm_multiply.sv",
    "rtl/vector/norm_round.sv",
    "rtl/vector/norm_rsqrt.sv",
    "rtl/vector/normalizer.sv",
    "rtl/vector/stacker.sv",
    "rtl/vector/table_regs.sv",
    "rtl/vector/vector_partition.sv",
    "rtl/vector/vector_store.sv",
    "rtl/top/async_fifo.sv",
    "rtl/top/bfw_top.sv",
    "rtl/top/cfg_decoder.sv",
    "rtl/top/dispatcher.sv",
    "rtl/top/fifo_clear.sv",
    "rtl/top/fifo_head.sv",
    "rtl/top/fronthaul_input.sv",
    "rtl/top/output_merge.sv",
    "rtl/top/reset_pipeline.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/weight_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fh_clk",
      "period_ns": 2.034,
      "target_ns": 2.034
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bfw_tb",
    "files": [
      "tb/bfw_tb_pkg.sv",
      "tb/bfw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=slices +seed=2",
      "+test=back_pressure +seed=3",
      "+test=csi_order +seed=4",
      "+test=decisions +seed=5",
      "+test=config +seed=6",
      "+test=numerics +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_fh +seed=9",
      "+test=reset_sweep +seed=10",
      "+test=reset_start +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bfw.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "qr_slice",
    "vector_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bfw_top.func.sdc",
      "constraints/bfw_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "fh_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
