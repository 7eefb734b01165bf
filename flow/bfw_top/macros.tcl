# Partitions west to east: u_slice0, u_slice1, u_vector, u_slice2, u_slice3
set macro_halo 0.54
lassign [core_box] core_left core_bottom core_right core_top
set block [ord::get_db_block]
set row_bottom [expr {$core_bottom + $south_band}]

# A partition's pins stand on its own M4 and M5 tracks, 12 nm from its origin at a pitch of 48 nm, and the
# router reaches them only on the strip's tracks, so each partition moves to the nearest place within the
# core where the two grids meet.
proc on_track {value offset} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set dbu [expr {round($value * $units)}]
  set pitch [expr {round(0.048 * $units)}]
  expr {double(round(double($dbu - $offset) / $pitch) * $pitch + $offset) / $units}
}
set pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set track_offset [expr {round(0.012 * [$block getDbUnitsPerMicron])}]
set row_bottom [on_track $row_bottom 0]

# Slices west of the vector partition are mirrored, so that their pins sit nearest it.
set x $core_left
foreach name {u_slice0 u_slice1 u_vector u_slice2 u_slice3} orientation {MY MY R0 R0 R0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no partition $name" }
  set width [microns [[$inst getMaster] getWidth]]
  set offset 0
  if {$orientation eq "MY"} {
    set offset [expr {((2 * $track_offset - [[$inst getMaster] getWidth]) % $pitch + $pitch) % $pitch}]
  }
  set left [on_track $x $offset]
  if {$left < $core_left} { set left [expr {$left + 0.048}] }
  if {$left + $width > $core_right} { set left [expr {$left - 0.048}] }
  place_macro -macro_name $name -orientation $orientation -exact -location [list $left $row_bottom]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $channel_width}]
}

# Channels between partitions carry only wires, since rows that narrow would get no taps. A channel stops at
# the lower of its two partitions, where the rows above the shorter one begin.
foreach west {u_slice0 u_slice1 u_vector u_slice2} east {u_slice1 u_vector u_slice2 u_slice3} {
  set box [[$block findInst $west] getBBox]
  set other [[$block findInst $east] getBBox]
  set left [microns [$box xMax]]
  set top [microns [expr {min([$box yMax], [$other yMax])}]]
  create_blockage -region [list $left [microns [$box yMin]] [expr {$left + $channel_width}] $top]
}
