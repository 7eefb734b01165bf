# First global placement, for the order of the scan chains
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints

global_placement -skip_io -density $placement_density
save_stage $::env(OUT)
