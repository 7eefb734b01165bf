# Timing repair behind the clock tree: setup at the slow corner, hold at both with the level's margin
set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints
add_repair_margins

# Sign-off wants a buffer between every switching port and its logic, which the earlier repairs leave out
# where a port has a single load, so such ports get one here, beside the pin. A partition's pin counts as
# logic there too.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$index]
  set inner [odb::dbNet_create $block port_net_$index]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $inner }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    # The port keeps its net and name, and the logic moves to the new net.
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $inner }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
# The repairs would take them out again where a port has one load.
if {$index} { set_dont_touch [get_cells port_buffer_*] }
puts "port buffers: $index"
connect_supplies
detailed_placement

estimate_parasitics -placement
repair_limits
repair_timing -setup
repair_hold_misses $hold_margin
detailed_placement
connect_supplies
check_placement
estimate_parasitics -placement
name_port_nets
report_timing_to $::env(OUT).rpt
report_design_area
save_stage $::env(OUT)
