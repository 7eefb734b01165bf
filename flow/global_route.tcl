# Global route, timing on its wires, antenna repair
set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints
add_repair_margins

# The platform's spare capacity on every routing layer
set_global_routing_layer_adjustment [lindex [split $routing_layers -] 0]-[lindex [split $routing_layers -] 1] 0.25
global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_to $::env(OUT).before.rpt

# Repair on the routes' parasitics, then route the changed nets again
global_route -start_incremental
repair_limits
repair_timing -setup
# Ends that already meet the margin are left as they are: padding them here took 700 to 1,600 buffers.
repair_hold_misses $hold_margin
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $::env(OUT).congestion.rpt

repair_antennas
check_antennas -report_file $::env(OUT).antenna.rpt
check_placement
estimate_parasitics -global_routing
name_port_nets
report_timing_to $::env(OUT).rpt
save_stage $::env(OUT)
