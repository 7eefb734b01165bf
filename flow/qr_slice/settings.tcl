# QR slice outline and targets

# Core of 118.26 x 136.08 um in rows (0.27 um) and sites (0.054 um), die margin of two rows on every side.
# The height is the strip's partition row. The width puts the routed cell area at 54% of the free area, with
# the four SRAMs and their halos on top: 8,047 um2 of routed cells and taps at 136.19 um of width asked for
# 119.1 um, and the last sites go to the hold and repair cells that a denser slice needs.
set core_rows 504
set core_sites 2190
set core_margin 0.54
set routing_layers M2-M6
set pin_layers {horizontal M4 vertical M5}

set macro_lefs [list $platform/lef/fakeregfile_128x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib]

set placement_density 0.62
# Setup repair gives the scan outputs the budget of a partition port (800 ps of output delay, 341 ps from
# the clock pin) rather than the SDC's 470.4, because they cross the top to its own scan ports. With 470.4 the
# slice's last flop of a chain, its reset register, reached its port through the reset net's ten buffers, 696
# ps after the clock pin, and the top's 150 ps of wire to scan_out[17] then missed by 38 ps.
set setup_output_delays {core_clk 800 {^scan_out}}
set scan_ports {core_clk all}
set test_edge right
set grid_script qr_slice/grid.tcl
