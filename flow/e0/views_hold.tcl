# E0's hold stage times the top on its partitions' views of the same stage, so the view paths are turned to
# those folders as the Liberty is read.
if {[info commands e0_hold_read_liberty] eq ""} {
  rename read_liberty e0_hold_read_liberty
  proc read_liberty {args} {
    e0_hold_read_liberty {*}[lmap arg $args { regsub {^(build/\w+)/b0/} $arg {\1/e0_hold/} }]
  }
}
