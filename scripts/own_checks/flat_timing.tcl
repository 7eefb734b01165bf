# Flat timing of the top with every partition's routed netlist linked in, at one corner and one mode
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set platform $::env(PLATFORM_DIR)
set process [dict get {slow SS fast FF} $corner]
foreach path [concat $::env(NETLISTS) [dict values $::env(SPEFS)]] {
  if {![file readable $path]} { error "flat timing: no file $path" }
}

# Cells and SRAMs of all levels
set sram_masters {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_*.lib*] { read_liberty $lib }
}
foreach lib [glob $lib_dir/asap7sc7p5t_{INVBUF,SEQ}_RVT_${process}_nldm_*.lib*] { read_liberty $lib }
foreach master $sram_masters { read_liberty $lib_dir/$master.lib }

# The partitions' netlists define their modules. The hierarchy is kept, because read_spef -path needs it.
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design -hier $::env(TOP)

# Parasitics of each level: the top's file without a path, each partition instance's under its own
dict for {instance spef} $::env(SPEFS) {
  if {$instance eq "top"} { read_spef $spef } else { read_spef -path $instance $spef }
}

set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# OCV of 5% on every cell and wire, and twice that on the SRAMs, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_views [get_lib_cells -quiet [lmap master $sram_masters { string cat */ $master }]]
set_timing_derate -early -cell_delay 0.90 $sram_views
set_timing_derate -late -cell_delay 1.10 $sram_views

# The SDC's port loads are timed only once the top's parasitics are read again.
if {[dict exists $::env(SPEFS) top]} { read_spef [dict get $::env(SPEFS) top] }

proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} { return none }
  format %.1f [expr {$seconds * 1e12}]
}

# Drivers without parasitics that have loads, tie cells aside. A net that the netlist names otherwise than the
# SPEF (write_verilog renames a net that shares a port's name) is read without its wires.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unread {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unread "$name [get_full_name $net]"
  }
}
set channel [open $report w]
puts $channel "flat_timing $::env(TOP) $mode $corner"
puts $channel "instances [llength [get_cells -hierarchical *]]"
dict for {instance spef} $::env(SPEFS) { puts $channel "spef $instance $spef" }
puts $channel "setup_wns_ps [picoseconds [sta::worst_slack_cmd max]]"
puts $channel "setup_tns_ps [picoseconds [sta::total_negative_slack_cmd max]]"
puts $channel "hold_wns_ps [picoseconds [sta::worst_slack_cmd min]]"
puts $channel "hold_tns_ps [picoseconds [sta::total_negative_slack_cmd min]]"
foreach line [split $annotation \n] {
  if {[string match Found* $line]} { puts $channel "annotation $line" }
}
puts $channel "unread_nets [llength $unread]"
foreach entry [lrange $unread 0 9] { puts $channel "unread $entry" }

# Clock arrival at the registers of each level, the partitions' own trees included, SRAMs aside. An arrival
# is the mean of the early and the late one, as the flow takes it, so that the OCV derates cancel.
set levels [lsort -unique [concat top [dict keys $::env(SPEFS)]]]
foreach clock [all_clocks] {
  set times [dict create]
  set macros 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      incr macros
      continue
    }
    set name [get_full_name $pin]
    set owner top
    foreach level $levels {
      if {[string match $level/* $name]} { set owner $level }
    }
    dict lappend times $owner [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  puts $channel "macro_clock_pins [get_name $clock] $macros"
  foreach level $levels {
    if {![dict exists $times $level]} {
      puts $channel "arrival [get_name $clock] $level 0"
      continue
    }
    set values [dict get $times $level]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "arrival %s %s %d %.1f %.1f %.1f" [get_name $clock] $level [llength $values] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
puts $channel end
close $channel

report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $report.paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report.paths
