# Top-level strip: outline from the partitions' abstracts, targets

set core_margin 0.54
set north_band 12.15
set south_band 16.2
set channel_width 8.1
set routing_layers M2-M7
set pin_layers {horizontal M4 vertical M5}

set macro_lefs [list build/qr_slice/qr_slice.lef build/vector_partition/vector_partition.lef]
set macro_libs [list build/qr_slice/qr_slice.slow.lib build/vector_partition/vector_partition.slow.lib]
set macro_libs_fast [list build/qr_slice/qr_slice.fast.lib build/vector_partition/vector_partition.fast.lib]

set placement_density 0.55

# Hold repair takes the vector partition's outputs 7% earlier, about 16 ps of its 225 ps clock-to-output at FF.
# Sign-off's extraction reads the top's clock wires slower than the flow's, so a register whose clock leaves
# the partition's branch early comes later there, up to 13 ps on the weight buffer's registers, and the paths
# from the partition into them missed hold by up to 3.1 ps.
set hold_derates {u_vector 0.88}

# Hold repair counts the core_clk data inputs (wgt_ready and the first 42 scan chains) from 30 ps before the
# mean clock arrival. Timed flat, with the partitions' registers in the mean, that arrival comes 27 ps earlier
# at FF than in the top's own timing, and wgt_ready and the scan inputs then missed hold by up to 3.3 ps.
set hold_input_leads {core_clk 30 {^(wgt_ready|scan_in\[([0-9]|[1-3][0-9]|4[01])\])$}}

set scan_ports {core_clk {-4 -3} fh_clk {-2 -1}}
set test_edge left
set grid_script bfw_top/grid.tcl
