# Scan flops in place of the plain ones, before placement
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet [get_name [get_nets -of_objects [get_ports scan_en]]]]

# Synchronizer flops, listed by synthesis, stay plain.
set synchronizers {}
set listing [file join [file dirname $::env(IN)] non_scan.txt]
if {[file exists $listing]} {
  set channel [open $listing]
  set synchronizers [split [string trim [read $channel]] \n]
  close $channel
}

# Every DFFHQN has an SDFH twin of the same drive and Vt, with SE and SI added.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|SL)$} $master -> drive vt]} continue
  set name [$inst getName]
  set keep 0
  foreach path $synchronizers {
    if {$path ne "" && [string equal -length [string length $path/] $path/ $name]} { set keep 1 }
  }
  if {$keep} { lappend kept $name; continue }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  # Until the chains are stitched by location, each flop shifts its own output.
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
connect_supplies
puts "scan swap: $swapped flops, [llength $kept] left as they are"
save_stage $::env(OUT)
