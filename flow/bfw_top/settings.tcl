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
set scan_ports {core_clk {-4 -3} fh_clk {-2 -1}}
set test_edge left
set grid_script bfw_top/grid.tcl
