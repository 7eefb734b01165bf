# Flow checks on a stage: constraints, macros and supplies; any finding stops the build
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
set findings {}

# A query in the constraints that finds nothing is a finding.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {![llength $found] && [lsearch -exact $args -of_objects] < 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::findings "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_constraints
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename plain_$query $query
}

# Every endpoint timed, every port but the clocks with a delay
set unconstrained [with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops }]
foreach line [split $text \n] {
  if {[regexp {There (is|are) [0-9]+ } $line]} { lappend findings "check_setup: [string trim $line]" }
}

# Macros placed and fixed inside the core, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend findings "macro [$inst getName] is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro [$inst getName] outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend findings "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Every supply pin on its net, and both nets whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend findings "$net grid: $message" }
}

set channel [open $::env(REPORT) w]
foreach finding $findings { puts $channel $finding }
close $channel
if {[llength $findings]} {
  puts "flow checks: [llength $findings] findings, first: [lindex $findings 0]"
  exit 1
}
puts "flow checks: clean"
