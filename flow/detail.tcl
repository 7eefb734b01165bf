# Timing repair and legal placement
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints

# The half-empty strips at the SRAM pins only steer global placement, since the legality check refuses the taps under them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Legalizing moves buffers along the narrow bands of the top, so repair once more on legal places.
estimate_parasitics -placement
repair_limits
repair_timing -setup
detailed_placement
connect_supplies
check_placement
estimate_parasitics -placement
report_timing_to $::env(OUT).rpt
report_design_area

# Congestion from a trial global route, which the database does not keep
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT).congestion.rpt
save_stage $::env(OUT)
