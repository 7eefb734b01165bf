# Clock tree, with the SRAM clock pins hung on the register tree ahead of their launching registers
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints
set block [ord::get_db_block]

# The tree is built on estimates from the extraction rules. The platform's wire values price clock wires at
# 51 ohm/um, and set_wire_rc -clock -layer M5 ends the rules for every net: on the top's global routes it
# put the partitions' clock pins 80 to 130 ps later than on the placement, where the rules differ by 11 ps.
set_extraction_rules_file $platform/rcx_patterns.rules

# SRAM clock pins stay off the tree builder, which would give the SRAMs a tree of their own.
set sram_pins {}
set sram_roots {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    dict lappend sram_pins $inst $iterm
    lappend sram_roots $net
    $iterm disconnect
  }
}

# A skew limit keeps the builder from spending skew on timing.
clock_tree_synthesis -max_skew 20
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc launch_arrival {sram scene} {
  set times {}
  set inputs [get_pins $sram/* -filter "direction == input"]
  set data [lmap pin $inputs { expr {[sta::is_clock $pin] ? [continue] : $pin} }]
  foreach start [get_fanin -to $data -startpoints_only] {
    if {[get_property $start is_port] || [get_property [get_cells -of_objects $start] is_macro]} continue
    set time [rise_arrival $start $scene]
    if {$time ne ""} { lappend times $time }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Each SRAM gets a buffer of its own beside its clock pins, fed from the tree net whose arrival plus the
# delay to the SRAM comes nearest the target: the mean arrival of the registers that launch into the SRAM
# less the lead. Distance from the net's nearest pin counts at 0.2 ps/um, so that a far net is taken only
# for a clearly better arrival. Later passes take the delay from the net's driver to the SRAM as measured.
set sram_lead 30.0
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set candidates {}
set nets [lsort -unique $sram_roots]
while {[llength $nets]} {
  set below {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set time [rise_arrival [get_pins [$inst getName]/Y] slow]
      if {$time ne ""} { lappend candidates [list [$output getNet] $time] }
      lappend below [$output getNet]
    }
  }
  set nets $below
}

proc nearest_pin {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set distance [microns [expr {abs($ix - $x) + abs($iy - $y)}]]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

set srams {}
set index 0
dict for {inst iterms} $sram_pins {
  set box [[lindex $iterms 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set srams $inst [list $buffer [expr {[launch_arrival [$inst getName] slow] - $sram_lead}] $x $y]
  incr index
}
connect_supplies
detailed_placement

foreach pass {1 2 3} {
  dict for {inst entry} $srams {
    lassign $entry buffer target x y
    set delay 50.0
    set input [$buffer findITerm A]
    if {$pass > 1} {
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      set delay [expr {[rise_arrival [get_pins [$inst getName]/[[[lindex [dict get $sram_pins $inst] 0] getMTerm] getName]] slow] \
        - [rise_arrival [get_pins [$driver getName]/Y] slow]}]
      $input disconnect
    }
    set best ""
    foreach entry $candidates {
      lassign $entry net time
      set cost [expr {abs($time + $delay - $target) + 0.2 * [nearest_pin $net $x $y]}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
    $input connect [lindex $best 1]
    if {$pass == 3} { puts "[$inst getName]: clock from [[lindex $best 1] getName], target [format %.1f $target] ps, delay to the SRAM [format %.1f $delay] ps" }
  }
  estimate_parasitics -placement
}

# Lead of each SRAM's clock over its launching registers at both corners
set channel [open $::env(OUT).srams w]
puts $channel "sram feed_net lead_slow_ps lead_fast_ps"
dict for {inst iterms} $sram_pins {
  set name [$inst getName]
  set leads {}
  foreach scene {slow fast} {
    set sram_time [rise_arrival [get_pins $name/[[[lindex $iterms 0] getMTerm] getName]] $scene]
    lappend leads [format %.1f [expr {[launch_arrival $name $scene] - $sram_time}]]
  }
  set feed [[[lindex [dict get $srams $inst] 0] findITerm A] getNet]
  puts $channel "$name [$feed getName] [join $leads { }]"
}
close $channel

# Tree figures at each corner
set channel [open $::env(OUT).clock w]
foreach scene {slow fast} {
  with_output_to_variable latency { report_clock_latency -scene $scene -digits 1 }
  with_output_to_variable skew { report_clock_skew -scenes $scene -digits 1 }
  puts $channel "$scene\n$latency\n$skew"
}
close $channel
report_timing_to $::env(OUT).rpt
save_stage $::env(OUT)
