# Detailed route on the global routes' guides
set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints

detailed_route -output_drc $::env(OUT).drc.rpt -verbose 1
check_antennas -report_file $::env(OUT).antenna.rpt
save_stage $::env(OUT)
