# Vector partition outline and targets

# Outline in rows (0.27 um) and sites (0.054 um); die margin of two rows on every side
set core_rows 370
set core_sites 4815
set core_margin 0.54
set routing_layers M2-M6
set pin_layers {horizontal M4 vertical M5}

set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib]

set placement_density 0.60
set scan_ports {core_clk {0 1 2 3}}
set test_edge left
set grid_script partition_grid.tcl
