# E0's last ECO on a level's routed spare-stage database: hold on the level's inputs with a lead
#
# Sign-off read 4.5 ps less hold than the flow on the vector partition's input job_stamp[10] (-0.5 ps against
# +4.0), so every input is timed here 5 ps ahead of the mean clock arrival and the ends that then miss B0's
# margin are repaired. Standing cells are locked, so only the new delay cells are placed.
source [file join [file dirname [info script]] views_hold.tcl]
source [file join [file dirname [info script]] .. eco common.tcl]
load_stage $::env(IN)
read_constraints
add_repair_margins
read_spef [file rootname $::env(IN)].spef
set out $::env(OUT)
set block [ord::get_db_block]

keep_logic_and_ports
hold_clock_tree
remove_fillers
set start [snapshot]

# A partition's inputs ahead of the clock, for this repair alone. Every one is timed on core_clk; the top's
# inputs keep their budgets.
set input_lead 5
if {$level ne "bfw_top"} {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$input_lead}] [all_inputs -no_clocks]
}
lassign [hold_and_slew] hold over
puts "inputs led by $input_lead ps: worst hold [format %.1f $hold] ps, $over pins over the slew limit"

set hold_margin 3
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
global_route -start_incremental
unset_dont_use $delay_cells
repair_hold_misses $hold_margin
set_dont_use $delay_cells
name_port_nets
legalize_edits $start
route_edits $start $out.drc.rpt
extract_routes $out.spef
lassign [hold_and_slew] hold over
puts "hold stage: worst hold [format %.1f $hold] ps with the lead, $over pins over the slew limit"

# Fill
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
connect_supplies
check_placement
check_antennas -report_file $out.antenna.rpt
report_timing_to $out.rpt
save_stage $out
