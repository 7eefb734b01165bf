# D0 ECO of a level on its routed C0 database: spare groups in free sites, tie nets routed, B0's repair if asked
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints
add_repair_margins
read_spef [file rootname $::env(IN)].spef
set out $::env(OUT)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

keep_logic_and_ports
hold_clock_tree
remove_fillers
set start [snapshot]
global_route -start_incremental

# One group: a scan flop, the common gates, a delay cell and the tie cell that holds every input low
set group_cells {
  flop SDFHx1_ASAP7_75t_L nand2a NAND2x1_ASAP7_75t_L nand2b NAND2x1_ASAP7_75t_L nor2a NOR2x1_ASAP7_75t_L
  nor2b NOR2x1_ASAP7_75t_L inva INVx1_ASAP7_75t_L invb INVx1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L delay HB1xp67_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [expr {round(1.7 * $units)}]

# Sites from scripts/spare_sites.py: number, x and y in um, and why the site was chosen
set channel [open [file join [file dirname $out] sites.txt]]
set sites {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(\d+) ([-\d.]+) ([-\d.]+) (\w+)$} $line -> number x y reason]} { lappend sites [list $number $x $y] }
}
close $channel
if {![llength $sites]} { error "no spare sites" }

set spares {}
foreach site $sites {
  lassign $site number x y
  set prefix [format spare_g%03d $number]
  set tie [odb::dbNet_create $block ${prefix}_lo]

  # The group's cells in short rows, so that it stays about 1.7 um wide and a few rows tall
  set placed {}
  set column 0
  set row 0
  foreach {kind master_name} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    if {$column > 0 && $column + [$master getWidth] > $row_width} {
      incr row
      set column 0
    }
    lappend placed [list $inst $column $row]
    incr column [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] || $kind eq "tielo"} { $iterm connect $tie }
    }
    lappend spares $inst
  }
  set left [expr {round($x * $units - $row_width / 2.0)}]
  set bottom [expr {round($y * $units - ($row + 1) * $row_height / 2.0)}]
  foreach entry $placed {
    lassign $entry inst column row
    $inst setLocation [expr {$left + $column}] [expr {$bottom + $row * $row_height}]
    $inst setPlacementStatus PLACED
  }
}
puts "spare groups: [llength $sites], [llength $spares] cells"

# Legal sites for the spares alone, then every spare and tie net held against the repairs
connect_supplies
legalize_edits $start
foreach inst $spares { $inst setDoNotTouch 1 }
foreach site $sites { [$block findNet [format spare_g%03d_lo [lindex $site 0]]] setDoNotTouch 1 }

# Supply nets count as touched when a cell joins them, but keep their special wiring.
proc count_rerouted {before} {
  foreach net [touched_nets $before] {
    if {[[$::block findNet $net] getSigType] ni {POWER GROUND}} { dict set ::rerouted $net 1 }
  }
}
set rerouted [dict create]
count_rerouted $start
route_edits $start $out.drc.rpt
extract_routes $out.spef
lassign [hold_and_slew] hold over
puts "spares routed: worst hold [format %.1f $hold] ps, $over pins over the slew limit"

# B0's repair rounds, only if the new routes cost hold or slew: the cap on repair cells is 0.2% of the level's
set d0_hold_margin 3
set d0_slew_margin 5
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
foreach round {1 2 3} {
  if {$hold >= 1.0 && $over == 0} break
  set before [snapshot]
  global_route -start_incremental
  repair_design -slew_margin $d0_slew_margin
  repair_setup_in_place
  unset_dont_use $delay_cells
  repair_hold_misses $d0_hold_margin
  set_dont_use $delay_cells
  name_port_nets
  legalize_edits $start
  count_rerouted $before
  route_edits $before $out.drc.rpt
  extract_routes $out.spef
  lassign [hold_and_slew] hold over
  puts "round $round: worst hold [format %.1f $hold] ps, $over pins over the slew limit"
}

set channel [open $out.rerouted w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel
puts "nets routed over all rounds: [dict size $rerouted]"

# Fill
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
connect_supplies
check_placement
check_antennas -report_file $out.antenna.rpt
report_timing_to $out.rpt
save_stage $out
