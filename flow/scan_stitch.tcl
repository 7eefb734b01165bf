# Scan chains stitched by location, one clock domain at a time
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints
source [file join [file dirname [info script]] pins_kept.tcl]

set block [ord::get_db_block]
set band_height 5.4
set chain_limit 1600

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: bands of the core from south to north, east and west in turn.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {int($y / $::band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -real -index 1 [lsort -integer -index 0 [lsort -real -index 1 $keyed]]] { lindex $entry 2 }
}

# Within one chain: out along the lower half and back along the upper half, so that both ends lie on
# the side of the chain's scan ports.
proc turn_back {insts west} {
  set keyed [lmap inst $insts { concat [centre $inst] [list $inst] }]
  set heights [lsort -real [lmap entry $keyed { lindex $entry 1 }]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set out {}
  set back {}
  foreach entry $keyed {
    if {[lindex $entry 1] < $middle} { lappend out $entry } else { lappend back $entry }
  }
  set outward [expr {$west ? "-increasing" : "-decreasing"}]
  set homeward [expr {$west ? "-decreasing" : "-increasing"}]
  lmap entry [concat [lsort -real $outward -index 0 $out] [lsort -real $homeward -index 0 $back]] { lindex $entry 2 }
}

# A pin on the die edge at the nearest free slot to the height wanted; slots are six M4 tracks apart, so
# that pins never share or crowd a track.
set slot 0.288
set taken {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend taken [list [microns [$box xMin]] [expr {round([microns [expr {([$box yMin] + [$box yMax]) / 2}]] / $slot)}]]
  }
}

proc place_on_edge {name x y} {
  set die [$::block getDieArea]
  set low [expr {int(ceil(([microns [$die yMin]] + 1.0) / $::slot))}]
  set high [expr {int(floor(([microns [$die yMax]] - 1.0) / $::slot))}]
  set wanted [expr {max($low, min($high, round($y / $::slot)))}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach slot [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
      if {$slot < $low || $slot > $high} continue
      set busy 0
      foreach used $::taken {
        if {abs([lindex $used 0] - $x) < 1.0 && abs([lindex $used 1] - $slot) <= 1} { set busy 1 }
      }
      if {!$busy} {
        lappend ::taken [list $x $slot]
        place_pin -pin_name $name -layer [dict get $::pin_layers horizontal] -force_to_die_boundary \
          -location [list $x [expr {$slot * $::slot}]]
        return
      }
    }
  }
  error "no free place on the edge for $name"
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return $bterm
}

# Chain indexes count from the scan port's width; negative ones from its end.
set width [llength [get_ports scan_in*]]
set chain_file [open $::env(OUT).chains w]
puts $chain_file "# chain scan_in scan_out clock length, then the flops from scan_in to scan_out"
dict for {clock wanted} $scan_ports {
  if {$wanted eq "all"} {
    set indexes {}
    for {set index 0} {$index < $width} {incr index} { lappend indexes $index }
  } else {
    set indexes [lmap index $wanted { expr {$index < 0 ? $width + $index : $index} }]
  }
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set ordered [serpentine $flops]
  set count [llength $indexes]
  set total [llength $ordered]
  if {$total == 0} { error "no scan flops on $clock" }
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set index [lindex $indexes $chain]
    lassign [core_box] core_left core_bottom core_right core_top
    set out_box [[port_net scan_out\[$index\]] getBBox]
    set west [expr {[microns [$out_box xMin]] < ($core_left + $core_right) / 2}]
    set members [turn_back [lrange $ordered $first $last] $west]
    # The floorplan check fails a chain over the limit; the stitch still writes it, so that the rest can be judged.
    if {[llength $members] > $chain_limit} { puts "scan stitch: chain $chain of $clock has [llength $members] flops, over $chain_limit" }

    # scan_in to the first flop, each QN to the next SI
    set source [[port_net scan_in\[$index\]] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block scan_in\[$index\]]
      [port_net scan_in\[$index\]] connect $source
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $source
      set source [[$inst findITerm QN] getNet]
    }

    # Last QN to scan_out, in place of the constant that synthesis left there
    set out_port [port_net scan_out\[$index\]]
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $source
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} { odb::dbInst_destroy $driver }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }

    # The chain's ports move along their edge to the height of its first and last flop, unless the pins are
    # kept from an earlier layout.
    if {[info exists ::env(KEPT_PINS)] && $::env(KEPT_PINS) ne ""} {
      keep_pins $::env(KEPT_PINS) [list scan_in\[$index\] scan_out\[$index\]]
    } else {
      set edge_x [expr {$west ? [microns [[$block getDieArea] xMin]] : [microns [[$block getDieArea] xMax]]}]
      place_on_edge scan_in\[$index\] $edge_x [lindex [centre [lindex $members 0]] 1]
      place_on_edge scan_out\[$index\] $edge_x [lindex [centre [lindex $members end]] 1]
    }

    puts $chain_file "chain $chain scan_in\[$index\] scan_out\[$index\] $clock [llength $members]"
    foreach inst $members { puts $chain_file "  [$inst getName]" }
  }
}
close $chain_file
save_stage $::env(OUT)
