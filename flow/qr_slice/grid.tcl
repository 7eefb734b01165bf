# Slice grid: the partition grid, with M5 straps of its own over each register file
source [file join [file dirname [info script]] .. partition_grid.tcl]

# The drop analysis feeds a register file at the middle of each M4 supply bar, which the core straps
# missed by 2 to 3.4 um in the east bank. A macro grid's straps replace the core's over the macro, so
# three pairs at 2.7 um stand over each one, the middle pair on its centre line. Offsets are to the
# first strap's centre from the macro's edge.
set middle [expr {8.36 / 2}]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset [expr {$middle - 0.096 - 2.7}]
add_pdn_connect -grid sram -layers {M5 M6}
