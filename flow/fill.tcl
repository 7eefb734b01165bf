# Filler and decap cells in the gaps of the rows
set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints

# Each threshold voltage gets fillers of its own implant, next to its cells.
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
connect_supplies
check_placement
save_stage $::env(OUT)
