{
  "top": "bfw_top",
  "files": [
    "build/e0/src/rtl/common/bfw_pkg.sv",
    "build/e0/src/rtl/common/clock_gate.sv",
    "build/e0/src/rtl/common/sync_cell.sv",
    "build/e0/src/rtl/common/sram_2p_128x64.sv",
    "build/e0/src/rtl/qr_slice/qr_coefficient.sv",
    "build/e0/src/rtl/qr_slice/qr_combine.sv",
    "build/e0/src/rtl/qr_slice/qr_csa_tree.sv",
    "build/e0/src/rtl/qr_slice/qr_feed_rx.sv",
    "build/e0/src/rtl/qr_slice/qr_gated_register.sv",
    "build/e0/src/rtl/qr_slice/qr_lane.sv",
    "build/e0/src/rtl/qr_slice/qr_matrix_store.sv",
    "build/e0/src/rtl/qr_slice/qr_multiply_rows.sv",
    "build/e0/src/rtl/qr_slice/qr_pivot_weight.sv",
    "build/e0/src/rtl/qr_slice/qr_prefix_adder.sv",
    "build/e0/src/rtl/qr_slice/qr_product_rows.sv",
    "build/e0/src/rtl/qr_slice/qr_return_tx.sv",
    "build/e0/src/rtl/qr_slice/qr_rsqrt.sv",
    "build/e0/src/rtl/qr_slice/qr_scalar_multiply.sv",
    "build/e0/src/rtl/qr_slice/qr_sequencer.sv",
    "build/e0/src/rtl/qr_slice/qr_slice.sv",
    "build/e0/src/rtl/qr_slice/qr_weight_scale.sv",
    "build/e0/src/rtl/common/sram_sp_256x128.sv",
    "build/e0/src/rtl/common/sram_sp_64x256.sv",
    "build/e0/src/rtl/vector/csi_rx.sv",
    "build/e0/src/rtl/vector/feed_mute.sv",
    "build/e0/src/rtl/vector/job_table.sv",
    "build/e0/src/rtl/vector/norm_lane.sv",
    "build/e0/src/rtl/vector/norm_multiply.sv",
    "build/e0/src/rtl/vector/norm_round.sv",
    "build/e0/src/rtl/vector/norm_rsqrt.sv",
    "build/e0/src/rtl/vector/normalizer.sv",
    "build/e0/src/rtl/vector/port_mute.sv",
    "build/e0/src/rtl/vector/stacker.sv",
    "build/e0/src/rtl/vector/table_regs.sv",
    "build/e0/src/rtl/vector/vector_partition.sv",
    "build/e0/src/rtl/vector/vector_store.sv",
    "build/e0/src/rtl/top/async_fifo.sv",
    "build/e0/src/rtl/top/bfw_top.sv",
    "build/e0/src/rtl/top/cfg_decoder.sv",
    "build/e0/src/rtl/top/dispatcher.sv",
    "build/e0/src/rtl/top/fifo_clear.sv",
    "build/e0/src/rtl/top/fifo_head.sv",
    "build/e0/src/rtl/top/fronthaul_input.sv",
    "build/e0/src/rtl/top/output_merge.sv",
    "build/e0/src/rtl/top/reset_pipeline.sv",
    "build/e0/src/rtl/top/reset_sync.sv",
    "build/e0/src/rtl/top/weight_buffer.sv"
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
      "build/e0/src/tb/bfw_tb_pkg.sv",
      "build/e0/src/tb/bfw_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/e0/src/tests/cases"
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
  "model": "build/e0/src/model/bfw.py",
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
