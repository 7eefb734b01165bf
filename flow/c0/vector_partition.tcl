# C0 ECO of the vector partition on its routed B0 database: the mute patch, then B0's repair rounds
source [file join [file dirname [info script]] .. eco common.tcl]
load_stage $::env(IN)
read_constraints
add_repair_margins
read_spef [file rootname $::env(IN)].spef
set out $::env(OUT)
set block [ord::get_db_block]
set db [ord::get_db]

keep_logic_and_ports
remove_fillers
set start [snapshot]
set rerouted [dict create]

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

proc new_cell {master name} {
  if {[$::block findInst $name] ne "NULL"} { error "cell $name exists already" }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  odb::dbNet_create $::block $name
}

# B0 left its clock nets dont_touch, which bars new pins; the hold is lifted only for the connection.
proc join_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc centre {inst} {
  if {[dict exists $::spot $inst]} { return [dict get $::spot $inst] }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Gates of the patch netlist: master, name and pin-to-net pairs
proc read_gates {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set gates {}
  foreach {- master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] { lappend pins $pin [string trim $net] }
    lappend gates [list $master $name $pins]
  }
  if {![llength $gates]} { error "no gates in $path" }
  return $gates
}

set before $start
global_route -start_incremental
set added {}
set spot [dict create]

# Standing nets that the patch joins. The registers have QN alone, so the patch takes the complements.
# The PA limits are entries 32 to 63 of the active table, 16 bits each; the beat kind is token bits 12 to 10.
set joins [dict create]
for {set index 0} {$index < 512} {incr index} {
  set register [standing [format {u_tables.active_q\[%d\]$_DFF_P_} [expr {512 + $index}]]]
  dict set joins "pa_limit_n\[$index\]" [pin_net $register QN]
}
foreach bit {0 1 2} {
  set register [standing [format {u_stacker.token_c_q\[%d\]$_SDFF_PP0_} [expr {10 + $bit}]]]
  dict set joins "kind_n\[$bit\]" [pin_net $register QN]
}

# Row pipeline beside the token pipeline: three stages of the row's low three bits, the only ones that the word
# index reads. Each stage keeps the true value, as synthesis does, so an inverter takes it from the QN before.
set flops {}
foreach bit {0 1 2} {
  set source [pin_net [standing [format {u_stacker.row_q\[%d\]$_DFFE_PP_} $bit]] QN]
  foreach stage {a b c} {
    set inverter [new_cell INVx1_ASAP7_75t_L mute_patch_row_${stage}_$bit]
    set data [new_net mute_patch_row_${stage}_d_$bit]
    [$inverter findITerm A] connect $source
    [$inverter findITerm Y] connect $data
    set flop [new_cell SDFHx1_ASAP7_75t_L [format {u_stacker.row_%s_q\[%d\]$_DFF_P_} $stage $bit]]
    [$flop findITerm D] connect $data
    set source [new_net mute_patch_row_${stage}_qn_$bit]
    [$flop findITerm QN] connect $source
    lappend flops $flop
  }
  dict set joins "row_n\[$bit\]" $source
}

# The feed registers take the patch's output; their present data nets become its input.
for {set bit 0} {$bit < 128} {incr bit} {
  set register [standing [format {u_stacker.feed_data_q\[%d\]$_DFF_P_} $bit]]
  set data [[$register findITerm D] getNet]
  dict set joins "beat_data\[$bit\]" $data
  [$register findITerm D] disconnect
  set word [new_net mute_patch_feed_word_$bit]
  [$register findITerm D] connect $word
  dict set joins "feed_word\[$bit\]" $word
}

# Patch gates, their inner nets named after the patch's own
set patch [file join [file dirname $out] patch synth.v]
foreach gate [read_gates $patch] {
  lassign $gate master name pins
  set inst [new_cell $master mute_patch_[string trim $name _]]
  foreach {pin net_name} $pins {
    if {![dict exists $joins $net_name]} {
      if {![regexp {^_(\d+)_$} $net_name -> number]} { error "patch net $net_name joins nothing" }
      dict set joins $net_name [new_net mute_patch_net_$number]
    }
    [$inst findITerm $pin] connect [dict get $joins $net_name]
  }
}
puts "mute patch: [llength $added] cells, [llength $flops] of them registers"

# Each new cell goes to the mean of the cells that it joins, net by net, the nets of more than eight loads
# aside but at their driver. The standing cells stay where they are, so the zero detects settle among their
# PA registers and each AND gate between the beat data driver and its feed register.
set core [$block getCoreArea]
foreach inst $added { dict set spot $inst [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]] }
for {set pass 0} {$pass < 50} {incr pass} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set others [lsearch -all -inline -not -exact [lmap other [$net getITerms] { $other getInst }] $inst]
      if {![llength $others] || ([llength $others] > 8 && ![$iterm isOutputSignal])} continue
      set net_x 0.0
      set net_y 0.0
      foreach other $others {
        lassign [centre $other] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
      }
      set sum_x [expr {$sum_x + $net_x / [llength $others]}]
      set sum_y [expr {$sum_y + $net_y / [llength $others]}]
      incr weight
    }
    if {$weight} { dict set spot $inst [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]] }
  }
}

# Clock and scan enable from the nearest standing register of the token pipeline, whose clock is never gated
set pipeline {}
foreach inst [$block getInsts] {
  if {[regexp {^u_stacker\.(token_[abc]_q|row_q)\\\[} [$inst getName]]} { lappend pipeline $inst }
}
set sinks {}
foreach flop $flops {
  set nearest [lindex [lsort -real -index 0 [lmap inst $pipeline { list [distance [centre $flop] [centre $inst]] $inst }]] 0 1]
  join_held [$flop findITerm CLK] [pin_net $nearest CLK]
  join_held [$flop findITerm SE] [pin_net $nearest SE]
  lappend sinks "[$flop getName] [[pin_net $nearest CLK] getName]"
}
puts "new clock sinks:\n  [join $sinks "\n  "]"

# Scan: the nine registers go into the chain link nearest them, the link from the flop before to the flop after
set chains_in [file join [file dirname [file dirname $out]] scan_stitch.chains]
set channel [open $chains_in]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel
set members [dict create]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {[string match {  *} $line]} { dict lappend members $chain [string trim $line] }
}
set middle [list 0.0 0.0]
foreach flop $flops {
  lassign [centre $flop] x y
  set middle [list [expr {[lindex $middle 0] + $x / [llength $flops]}] [expr {[lindex $middle 1] + $y / [llength $flops]}]]
}
set best {}
dict for {chain names} $members {
  for {set position 0} {$position < [llength $names]} {incr position} {
    set inst [standing [lindex $names $position]]
    set gap [distance $middle [centre $inst]]
    if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $chain $position $inst] }
  }
}
lassign $best gap chain position after

# The link must be as the chains file has it: the SI of the flop after comes from the QN of the flop before,
# directly or through buffers, or from the scan port.
set link [pin_net $after SI]
set traced $link
while 1 {
  set driver [net_driver $traced]
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
  set traced [pin_net [$driver getInst] A]
}
set names [dict get $members $chain]
if {$position > 0} {
  set previous [lindex $names [expr {$position - 1}]]
  if {$driver eq "" || [[$driver getInst] getName] ne $previous || [[$driver getMTerm] getName] ne "QN"} {
    error "chain $chain: [$after getName]/SI is not fed by $previous"
  }
  set from [centre [standing $previous]]
} elseif {[llength [$traced getBTerms]] != 1} {
  error "chain $chain: [$after getName]/SI is not fed by the scan port"
} else {
  set from [centre $after]
}

# Nearest first from the flop before
set order {}
set left $flops
while {[llength $left]} {
  set next [lindex [lsort -real -index 0 [lmap flop $left { list [distance $from [centre $flop]] $flop }]] 0 1]
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set from [centre $next]
}
[$after findITerm SI] disconnect
set source $link
foreach flop $order {
  [$flop findITerm SI] connect $source
  set source [pin_net $flop QN]
}
[$after findITerm SI] connect $source
dict set members $chain [linsert $names $position {*}[lmap flop $order { $flop getName }]]
puts "scan: [llength $order] registers into chain $chain before [$after getName]"

set channel [open [file join [file dirname $out] scan_stitch.chains] w]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out clock length]} {
    set names [dict get $members $chain]
    puts $channel "chain $chain $scan_in $scan_out $clock [llength $names]"
    foreach name $names { puts $channel "  $name" }
  } elseif {![string match {  *} $line]} {
    puts $channel $line
  }
}
close $channel

# Placed at their spots, then legal sites found with every standing cell locked
foreach inst $added {
  lassign [dict get $spot $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
connect_supplies
legalize_edits $start
set targets $spot
set spot [dict create]
set shift 0.0
foreach inst $added {
  set shift [expr {max($shift, [distance [dict get $targets $inst] [centre $inst]])}]
}
puts "mute patch legalized: largest shift [format %.2f [microns $shift]] um"

# The clock tree stays as B0 built it, its nine new sinks aside.
hold_clock_tree

foreach net [touched_nets $before] { dict set rerouted $net 1 }
route_edits $before $out.drc.rpt
extract_routes $out.spef
lassign [hold_and_slew] hold over
puts "patch routed: worst hold [format %.1f $hold] ps, $over pins over the slew limit"

# B0's repair rounds, with B0's margins: slew with 5% in hand, hold with 4 ps using delay cells, each round routed
# and extracted, until hold is within 0.5 ps of the margin and no data pin is over its limit
set c0_hold_margin 4
set c0_slew_margin 5
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
foreach round {1 2 3} {
  if {$hold >= $c0_hold_margin - 0.5 && $over == 0} break
  set before [snapshot]
  global_route -start_incremental
  repair_design -slew_margin $c0_slew_margin
  repair_setup_in_place
  # Delay cells for hold alone, so that the slew repair keeps to real buffers
  unset_dont_use $delay_cells
  repair_hold_misses $c0_hold_margin
  set_dont_use $delay_cells
  name_port_nets
  legalize_edits $start
  foreach net [touched_nets $before] { dict set rerouted $net 1 }
  route_edits $before $out.drc.rpt
  extract_routes $out.spef
  lassign [hold_and_slew] hold over
  puts "round $round: worst hold [format %.1f $hold] ps, $over pins over the slew limit"
}

set channel [open $out.rerouted w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel
puts "nets routed again over all rounds: [dict size $rerouted]"

# Fill
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
connect_supplies
check_placement
check_antennas -report_file $out.antenna.rpt
report_timing_to $out.rpt
save_stage $out
