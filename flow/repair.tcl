# Timing repair behind the clock tree: setup at the slow corner, hold at both with a margin of 5 ps
set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
connect_supplies
check_placement
estimate_parasitics -placement
report_timing_to $::env(OUT).rpt
report_design_area
save_stage $::env(OUT)
