rtl/common/bfw_pkg.sv
sim/fakeregfile_128x64.v
rtl/common/sram_2p_128x64.sv
rtl/common/clock_gate.sv
rtl/qr_slice/qr_csa_tree.sv
rtl/qr_slice/qr_product_rows.sv
rtl/qr_slice/qr_multiply_rows.sv
rtl/qr_slice/qr_prefix_adder.sv
rtl/qr_slice/qr_gated_register.sv
rtl/qr_slice/qr_scalar_multiply.sv
rtl/qr_slice/qr_lane.sv
rtl/qr_slice/qr_rsqrt.sv
rtl/qr_slice/qr_combine.sv
rtl/qr_slice/qr_coefficient.sv
rtl/qr_slice/qr_pivot_weight.sv
rtl/qr_slice/qr_weight_scale.sv
rtl/qr_slice/qr_feed_rx.sv
rtl/qr_slice/qr_matrix_store.sv
rtl/qr_slice/qr_return_tx.sv
rtl/qr_slice/qr_sequencer.sv
rtl/qr_slice/qr_slice.sv
tests/unit/qr_slice/tb_qr_slice.sv
