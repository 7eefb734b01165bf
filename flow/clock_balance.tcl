# Partition clock branches balanced on extracted arrivals
#
# The tree stage pads the partitions' clock pins on placement estimates, and after routing the levels spread
# again by up to 48 ps at SS and 64 ps at FF, most on the long east branches. Here each partition's own branch
# (its leaf buffer and the pads at its pin) is chosen again on the routed wires: a level is its pin's extracted
# arrival plus the partition's own mean insertion delay, and each branch is set to lie as near the top's
# register mean as it can at SS and FF together. A candidate branch is timed on placement estimates and
# corrected by what extraction read on the present branch, and the result is extracted and checked again.
# Sourced by the detailed route stage of a level with partitions, ahead of the repair on extracted routes.

set balance_rounds 2
set balance_tolerance 12.0
set balance_slew_aim 68.0
set balance_leaf_cells {BUFx4f BUFx8 BUFx12f BUFx24}
set balance_leaf_inverters {INVx3 INVx5 INVx8 INVx11 INVx13}
set balance_pad_chains {{} BUFx2 BUFx4f {BUFx4f BUFx4f} {BUFx4f BUFx4f BUFx4f}}
set balance_tries_present [expr {[info exists ::env(LAYOUT_REVISION)] && $::env(LAYOUT_REVISION) ni {"" a0}}]

proc balance_extract {path} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $path
  read_spef $path
}

proc partition_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::block_arrivals $master]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      lappend branches [list $inst $iterm $master]
    }
  }
  return $branches
}

# The pads between a partition pin and the leaf buffer that feeds them, pin side first
proc branch_pads {pin_iterm} {
  set pads {}
  set driver [net_driver [$pin_iterm getNet]]
  while {$driver ne "" && [string match partition_clock_pad* [[$driver getInst] getName]]} {
    lappend pads [$driver getInst]
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return [list $pads [$driver getInst]]
}

proc pin_of {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

# A leaf is sized within its own Vt flavour, as the tree builder may give it any of them.
proc cell_base {inst} { regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "" }
proc leaf_master {leaf leaf_cell} {
  regexp {_ASAP7_75t_[A-Z]+$} [[$leaf getMaster] getName] flavour
  [ord::get_db] findMaster ${leaf_cell}$flavour
}

proc level_time {branch scene} {
  lassign $branch inst iterm master
  expr {[rise_arrival [pin_of $iterm] $scene] + [inner_insertion [dict get $::block_arrivals $master] core_clk $scene]}
}

proc levels {branches} {
  set found {}
  foreach scene {slow fast} {
    dict set found top $scene [register_mean core_clk $scene]
    foreach branch $branches { dict set found [[lindex $branch 0] getName] $scene [level_time $branch $scene] }
  }
  return $found
}

proc spread {found scene} {
  set times [lmap name [dict keys $found] { dict get $found $name $scene }]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

proc report_levels {channel title found} {
  puts $channel $title
  dict for {name times} $found {
    puts $channel [format "  %-10s slow %6.1f fast %6.1f" $name [dict get $times slow] [dict get $times fast]]
  }
  puts $channel [format "  spread     slow %6.1f fast %6.1f" [spread $found slow] [spread $found fast]]
}

# Pads out, the leaf at the given size, and the given pads put back at the pin
proc set_branch {branch leaf_cell chain} {
  set block [ord::get_db_block]
  lassign $branch inst iterm master
  lassign [branch_pads $iterm] pads leaf
  foreach pad $pads {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $pad} continue
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
  set leaf_master [leaf_master $leaf $leaf_cell]
  if {[[$leaf getMaster] getName] ne [$leaf_master getName]} { $leaf swapMaster $leaf_master }
  set spot [pad_spot $iterm $leaf]
  foreach pad_cell $chain {
    set buffer [insert_buffer -buffer_cell ${pad_cell}_ASAP7_75t_L -load_pins [pin_of $iterm] \
      -location $spot -buffer_name partition_clock_pad \
      -net_name partition_clock_pad]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  }
}

# Times a branch of the given cells on estimates and puts the present one back exactly
proc try_branch {branch leaf_cell chain measured estimated} {
  set block [ord::get_db_block]
  lassign $branch inst iterm master
  set name [$inst getName]
  lassign [branch_pads $iterm] pads leaf
  set pin_net [$iterm getNet]
  set leaf_net [[$leaf findITerm Y] getNet]
  set leaf_master [$leaf getMaster]
  set first_pad ""
  if {[llength $pads]} {
    set first_pad [[lindex $pads end] findITerm A]
    $first_pad disconnect
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $leaf swapMaster [leaf_master $leaf $leaf_cell]
  set spot [pad_spot $iterm $leaf]
  set trial {}
  foreach pad_cell $chain {
    set buffer [insert_buffer -buffer_cell ${pad_cell}_ASAP7_75t_L -load_pins [pin_of $iterm] \
      -location $spot -buffer_name balance_trial -net_name balance_trial]
    lappend trial [$block findInst [get_full_name $buffer]]
  }
  estimate_parasitics -placement
  set slew [pin_slew [pin_of $iterm] slow]
  foreach pad $trial { set slew [expr {max($slew, [pin_slew [get_pins [$pad getName]/A] slow])}] }

  # A larger leaf loads its own driver, so the pins of the leaf's input net count too, each corrected by what
  # extraction read there on the present branch.
  foreach load [[[$leaf findITerm A] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set pin [pin_of $load]
    set correction [expr {[dict exists $::slew_correction [get_full_name $pin]] ? [dict get $::slew_correction [get_full_name $pin]] : 0.0}]
    set slew [expr {max($slew, [pin_slew $pin slow] + $correction)}]
  }
  set miss 0.0
  foreach scene {slow fast} {
    set predicted [expr {[level_time $branch $scene] + [dict get $measured $name $scene] - [dict get $estimated $name $scene]}]
    set miss [expr {max($miss, abs($predicted - [dict get $measured top $scene]))}]
  }

  foreach pad [lreverse $trial] {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $pad} continue
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
  $leaf swapMaster $leaf_master
  if {$first_pad ne ""} {
    $iterm disconnect
    $iterm connect $pin_net
    $first_pad connect $leaf_net
  }
  list $miss $slew
}

# Slew at SS on the pins of each leaf's input net
proc leaf_input_slews {branches} {
  set found {}
  foreach branch $branches {
    lassign [branch_pads [lindex $branch 1]] pads leaf
    foreach load [[[$leaf findITerm A] getNet] getITerms] {
      if {[$load isInputSignal]} { dict set found [get_full_name [pin_of $load]] [pin_slew [pin_of $load] slow] }
    }
  }
  return $found
}

proc branch_cells {branch} {
  lassign [branch_pads [lindex $branch 1]] pads leaf
  list [cell_base $leaf] [lreverse [lmap pad $pads { cell_base $pad }]]
}

proc branch_nets {branch} {
  lassign [branch_pads [lindex $branch 1]] pads leaf
  set nets [list [[$leaf findITerm A] getNet] [[$leaf findITerm Y] getNet]]
  foreach pad $pads { lappend nets [[$pad findITerm Y] getNet] }
  return $nets
}

set balance_channel [open $::env(OUT).balance w]
set branches [partition_branches]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  balance_extract $::env(OUT).balance.spef
  set measured [levels $branches]
  set measured_slews [leaf_input_slews $branches]
  report_levels $balance_channel "round $round, extracted" $measured
  set worst 0.0
  foreach branch $branches {
    set name [[lindex $branch 0] getName]
    foreach scene {slow fast} {
      set miss [expr {abs([dict get $measured $name $scene] - [dict get $measured top $scene])}]
      set worst [expr {max($worst, $miss)}]
    }
  }
  if {$worst <= $balance_tolerance} break

  # Corrections from the estimates to extraction, branch by branch
  estimate_parasitics -placement
  set estimated [levels $branches]
  set slew_correction {}
  dict for {pin slew} [leaf_input_slews $branches] {
    dict set slew_correction $pin [expr {[dict get $measured_slews $pin] - $slew}]
  }
  set choices {}
  foreach branch $branches {
    set name [[lindex $branch 0] getName]
    set present [branch_cells $branch]
    set best ""
    # A leaf inverter stays an inverter, as the tree builder pairs them.
    set leaf_cells $balance_leaf_cells
    if {[string match *INV* [lindex $present 0]]} { set leaf_cells $balance_leaf_inverters }
    set leaf_cells [lsort -unique [concat $leaf_cells [lindex $present 0]]]
    # The tree stage can leave more pads than the chains tried here. From E0 on, the present chain is tried
    # too, so that a branch is never changed for a worse one. A0 was built without it and is kept so.
    set chains $balance_pad_chains
    if {$balance_tries_present} { set chains [lsort -unique [concat $chains [list [lindex $present 1]]]] }
    foreach leaf_cell $leaf_cells {
      foreach chain $chains {
        lassign [try_branch $branch $leaf_cell $chain $measured $estimated] miss slew
        if {$slew > $balance_slew_aim} continue
        # A change must gain a few ps over the present branch to be worth routing again.
        if {[list $leaf_cell $chain] eq $present} { set miss [expr {$miss - 3.0}] }
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $leaf_cell $chain] }
      }
    }
    if {$best eq ""} { set best [list 0.0 {*}$present] }
    lassign $best miss leaf_cell chain
    puts $balance_channel [format "  %s: leaf %s pads {%s} (was %s), predicted within %.1f ps" \
      $name $leaf_cell $chain $present [expr {max($miss, 0.0)}]]
    if {[list $leaf_cell $chain] ne $present} { lappend choices [list $branch $leaf_cell $chain] }
  }
  flush $balance_channel

  global_route -start_incremental
  set changed {}
  foreach choice $choices {
    lassign $choice branch leaf_cell chain
    set_branch $branch $leaf_cell $chain
    lappend changed $branch
  }
  if {![llength $changed]} {
    global_route -end_incremental
    break
  }

  # Only the changed branches' cells move in legalization, and only their nets are routed again.
  set held {}
  set moving {}
  foreach branch $changed {
    lassign [branch_pads [lindex $branch 1]] pads leaf
    lappend moving $leaf {*}$pads
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  connect_supplies
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach branch $changed {
    foreach net [branch_nets $branch] {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  detailed_route
}
if {$round > $balance_rounds} {
  balance_extract $::env(OUT).balance.spef
  report_levels $balance_channel "after round $balance_rounds, extracted" [levels $branches]
}
close $balance_channel
