# Cells, views and steps of a level's E0 files in build/LEVEL/e0: B0's, with the partitions' abstracts and
# timing views turned to their E0 folders as they are read
proc e0_path {path} {
  regsub {^build/(qr_slice|vector_partition)/(b0/)?} $path {build/\1/e0/}
}
if {[info commands e0_read_liberty] eq ""} {
  rename read_liberty e0_read_liberty
  proc read_liberty {args} { e0_read_liberty {*}[lmap arg $args { e0_path $arg }] }
  rename read_lef e0_read_lef
  proc read_lef {args} { e0_read_lef {*}[lmap arg $args { e0_path $arg }] }
}
source [file join [file dirname [info script]] .. eco common.tcl]
