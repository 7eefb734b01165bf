# D0 stages run B0's scripts, which time the top on the partitions' B0 views. D0 times it on their D0 views,
# so the view paths are turned to the D0 folders as the Liberty is read.
if {[info commands b0_read_liberty] eq ""} {
  rename read_liberty b0_read_liberty
  proc read_liberty {args} {
    b0_read_liberty {*}[lmap arg $args { regsub {^(build/\w+)/b0/} $arg {\1/d0/} }]
  }
}
