# Pin placement by side, from the level's own pin plan
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(IN)
read_constraints

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns { foreach port [get_ports $pattern] { lappend names [get_name $port] } }
  return $names
}

source [file join [file dirname [info script]] $level pins.tcl]

# A later revision's own layout keeps the pins of the revision that it replaces (KEPT_PINS).
if {[info exists ::env(KEPT_PINS)] && $::env(KEPT_PINS) ne ""} {
  source [file join [file dirname [info script]] pins_kept.tcl]
  keep_pins $::env(KEPT_PINS) {}
} else {
  place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical] \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}
save_stage $::env(OUT)
