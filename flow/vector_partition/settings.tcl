# Vector partition outline and targets

# Core of 266.54 x 115.56 um in rows (0.27 um) and sites (0.054 um), die margin of two rows on every side.
# The width is the macro packing: nine stores, the buffer column and five channels of 16.56 um, which
# leave rows of at least 14 um between the halos and the end caps. The height puts the routed cell area at
# 52% of the free area, which leaves a band of about 30 um above the stores for most of the logic. The
# partition is then 20.5 um lower than the slices.
set core_rows 428
set core_sites 4936
set core_margin 0.54
set routing_layers M2-M6
set pin_layers {horizontal M4 vertical M5}

set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib]

set placement_density 0.60
# Setup repair gives the scan outputs the budget of a partition port (800 ps of output delay) rather than the
# SDC's 470.4, because they cross the top to its own scan ports, as the slice's do.
set setup_output_delays {core_clk 800 {^scan_out}}
set scan_ports {core_clk all}
set test_edge left
# M5 straps every 2.7 um rather than 5.4: at 52% the partition's cells between the stores dropped 0.515% on
# VDD and 0.522% on VSS against its 0.5% share, most of it along the rails between straps.
set m5_pitch 2.7
set grid_script partition_grid.tcl
