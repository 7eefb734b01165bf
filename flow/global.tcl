# Timing-driven global placement of the stitched netlist, with its electrical and timing repair
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints

global_placement -timing_driven -routability_driven -density $placement_density
estimate_parasitics -placement
repair_limits
repair_timing -setup
estimate_parasitics -placement
report_timing_to $::env(OUT).rpt
save_stage $::env(OUT)
