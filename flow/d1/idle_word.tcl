# D1 metal-only ECO of the top on its routed D0 database: the decoder's idle word, built from spare cells
source [file join [file dirname [info script]] .. d0 setup.tcl]
load_stage $::env(IN)
read_constraints
read_spef [file rootname $::env(IN)].spef
set out $::env(OUT)
set block [ord::get_db_block]

proc standing {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no standing cell $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc driver_of {net} {
  set driver [net_driver $net]
  if {$driver eq ""} { error "[$net getName] has no driver" }
  return [$driver getInst]
}

proc expect {what condition} {
  if {![uplevel 1 [list expr $condition]]} { error "the D0 netlist is not as the patch expects: $what" }
}

proc master_of {inst} { [$inst getMaster] getName }

# Standing decoder logic, checked against what the change expects
set decision_ok [standing {u_cfg_decoder.word_decision_ok$_DFFE_PP_}]
set is_decision [standing {u_cfg_decoder.is_decision$_DFFE_PP_}]
set is_payload [standing {u_cfg_decoder.is_payload$_DFFE_PP_}]
set discard [standing {u_cfg_decoder.cfg_discard$_DFF_P_}]
foreach bit {60 61 62 63} {
  set type_n($bit) [pin_net [standing [format {u_grp_head.head_data[%d]$_DFFE_PP_} $bit]] QN]
}

# The held word's drop term (word_valid, not commit_wait, not payload; or flush) feeds the discard register and
# the clear of packet_open. Its third input, is_payload's QN, becomes "neither payload nor idle".
set discard_gate [driver_of [pin_net $discard D]]
expect "cfg_discard is fed by an AO32" {[string match AO32* [master_of $discard_gate]]}
set drop_gate [driver_of [pin_net $discard_gate A1]]
expect "the drop term is an AO32 on is_payload" {[string match AO32* [master_of $drop_gate]] \
  && [pin_net $drop_gate A3] eq [pin_net $is_payload QN]}

# The decision check's load: (pop, check, check) or (held flag, not pop). Its two check inputs become
# "check or idle" and "decision or idle", whose product is the new value.
set load_gate [driver_of [pin_net $decision_ok D]]
expect "word_decision_ok is fed by an AO32" {[string match AO32* [master_of $load_gate]]}
set check [pin_net $load_gate A2]
expect "the check enters the load twice" {[pin_net $load_gate A3] eq $check}
set held [pin_net $load_gate B1]
set held_inverter [driver_of $held]
expect "the held flag is the register's QN inverted" {[string match INV* [master_of $held_inverter]] \
  && [pin_net $held_inverter A] eq [pin_net $decision_ok QN]}

# Type 1 at load: is_decision's own load term, not bit 62 and (not 63, not 61, bit 60)
set decision_gate [driver_of [pin_net $is_decision D]]
expect "is_decision is fed by an AO32 on bit 62" {[string match AO32* [master_of $decision_gate]] \
  && [pin_net $decision_gate A1] eq $type_n(62)}
set type_rest [pin_net $decision_gate A3]
set rest_gate [driver_of $type_rest]
expect "bits 63, 61 and 60 meet in an AND3" {[string match AND3* [master_of $rest_gate]] \
  && [pin_net $rest_gate A] eq $type_n(61) && [pin_net $rest_gate C] eq $type_n(63)}

# Spare groups nearest the gates that change, unused ones only
set spot [list 0 0]
foreach gate [list $drop_gate $load_gate $decision_gate] {
  set box [$gate getBBox]
  set spot [list [expr {[lindex $spot 0] + ([$box xMin] + [$box xMax]) / 6.0}] \
    [expr {[lindex $spot 1] + ([$box yMin] + [$box yMax]) / 6.0}]]
}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_flop$} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  lappend groups [list [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $spot 0]) \
    + abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $spot 1])}] $group]
}
set groups [lsort -real -index 0 $groups]
set first [lindex $groups 0 1]
set second [lindex $groups 1 1]
puts "spare groups used: $first and $second, [format %.1f [microns [lindex $groups 0 0]]] and\
  [format %.1f [microns [lindex $groups 1 0]]] um from the decoder's gates"

proc spare {name} {
  set inst [standing $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { error "spare $name is in use" }
  }
  return $inst
}

# A spare input leaves its tie net for a signal; a spare output drives a new net. D0 left spares, tie nets and
# clock nets dont_touch, which bars new pins, so the hold is lifted for the connection alone.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set holds [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} { lappend holds $old [$old isDoNotTouch] }
  foreach {object held} $holds { $object setDoNotTouch 0 }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach {object held} $holds { $object setDoNotTouch $held }
}

proc unwire {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set holds [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  foreach {object held} $holds { $object setDoNotTouch 0 }
  $iterm disconnect
  foreach {object held} $holds { $object setDoNotTouch $held }
}

proc join_pin {inst pin net} {
  rewire [$inst findITerm $pin] $net
  lappend ::used [$inst getName]
}

proc new_net {name inst pin} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  rewire [$inst findITerm $pin] $net
  return $net
}

set used {}
set start [snapshot]
global_route -start_incremental

# Type 4'hF at load: both pairs of type bits high
set high_pair [spare ${first}_nor2a]
join_pin $high_pair A $type_n(63)
join_pin $high_pair B $type_n(62)
set type_high [new_net d1_type_high $high_pair Y]
set low_pair [spare ${first}_nor2b]
join_pin $low_pair A $type_n(61)
join_pin $low_pair B $type_n(60)
set type_low [new_net d1_type_low $low_pair Y]

# Decision or idle at load
set gate [spare ${first}_aoi22]
join_pin $gate A1 $type_high
join_pin $gate A2 $type_low
join_pin $gate B1 $type_n(62)
join_pin $gate B2 $type_rest
set decision_or_idle_n [new_net d1_decision_or_idle_n $gate Y]
set gate [spare ${first}_inva]
join_pin $gate A $decision_or_idle_n
set decision_or_idle [new_net d1_decision_or_idle $gate Y]

# Check or idle at load
set gate [spare ${second}_aoi22]
join_pin $gate A1 $type_high
join_pin $gate A2 $type_low
join_pin $gate B1 $check
join_pin $gate B2 $check
set check_or_idle_n [new_net d1_check_or_idle_n $gate Y]
set gate [spare ${second}_inva]
join_pin $gate A $check_or_idle_n
set check_or_idle [new_net d1_check_or_idle $gate Y]

# Held word idle: the flag set and not a decision. The drop term then takes "neither payload nor idle".
set gate [spare ${first}_nand2a]
join_pin $gate A $held
join_pin $gate B [pin_net $is_decision QN]
set not_idle [new_net d1_not_idle $gate Y]
set gate [spare ${first}_nand2b]
join_pin $gate A [pin_net $is_payload QN]
join_pin $gate B $not_idle
set payload_or_idle [new_net d1_payload_or_idle $gate Y]
set gate [spare ${first}_invb]
join_pin $gate A $payload_or_idle
set neither [new_net d1_neither_payload_nor_idle $gate Y]

# The standing gates take the new terms.
rewire [$drop_gate findITerm A3] $neither
rewire [$load_gate findITerm A2] $check_or_idle
rewire [$load_gate findITerm A3] $decision_or_idle
set used [lsort -unique $used]
puts "spare cells used: [llength $used]\n  [join $used "\n  "]"

# Routes: nets that lost a pin give up their wires and are routed again whole; nets that only gained pins keep
# theirs, and new wiring stays on M2 to M4, under the layers that D1 holds.
set lost {}
set gained {}
lassign $start cells nets_before
foreach name [touched_nets $start] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $nets_before $name]} { lappend gained $name; continue }
  set now [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  set gone 0
  foreach pin [dict get $nets_before $name] { if {$pin ni $now} { set gone 1 } }
  if {$gone} {
    lappend lost $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  } else {
    lappend gained $name
  }
}
puts "nets routed again whole (a pin lost): [llength $lost]\n  [join [lsort $lost] "\n  "]"
puts "nets branched or new: [llength $gained]\n  [join [lsort $gained] "\n  "]"
set channel [open $out.nets w]
foreach name [lsort $lost] { puts $channel "rerouted $name" }
foreach name [lsort $gained] { puts $channel "branched $name" }
close $channel

# A net whose global route is updated is drawn again whole by the detailed router. The new pins of nets that
# only gained pins are therefore joined once the global route is updated: those nets get no new guide, and the
# detailed router keeps their standing wiring and adds only the branch to each new pin.
set branches {}
foreach name $gained {
  if {![dict exists $nets_before $name]} continue
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    if {$pin ni [dict get $nets_before $name]} { lappend branches [list $iterm $net] }
  }
}
foreach branch $branches { unwire [lindex $branch 0] }

set_routing_layers -signal M2-M4
global_route -end_incremental
foreach branch $branches { rewire {*}$branch }
puts "branches joined after the global route: [llength $branches] pins on\
  [llength [lsort -unique [lmap branch $branches { [lindex $branch 1] getName }]]] standing nets"
detailed_route -output_drc $out.drc.rpt -verbose 1
extract_routes $out.spef
lassign [hold_and_slew] hold over
puts "idle word routed: worst hold [format %.1f $hold] ps, $over pins over the slew limit"

connect_supplies
report_timing_to $out.rpt
save_stage $out
