# Ports placed exactly as an earlier layout's DEF places them, so that a later revision keeps its abstract
proc keep_pins {path names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [$block getDefUnits]} {
    error "kept pins: $path has other units than the database"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "kept pins: no PINS in $path" }
  set kept {}
  foreach entry [regexp -all -inline {\n *- [^;]+;} $section] {
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
        $entry -> name layer x1 y1 x2 y2 x y]} {
      if {[string match "*+ USE SIGNAL*" $entry]} { error "kept pins: entry not understood in $path: $entry" }
      continue
    }
    dict set kept $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  if {![llength $names]} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
    }
  }
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "kept pins: no port $name" }
    if {![dict exists $kept $name]} { error "kept pins: $path does not place $name" }
    lassign [dict get $kept $name] layer x1 y1 x2 y2
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
  }
  puts "kept pins: [llength $names] ports placed as $path places them"
}
