# Partitions west to east: u_slice0, u_slice1, u_vector, u_slice2, u_slice3
set macro_halo 0.54
lassign [core_box] core_left core_bottom core_right core_top
set block [ord::get_db_block]
set row_bottom [expr {$core_bottom + $south_band}]

# Slices west of the vector partition are mirrored, so that their pins sit nearest it.
set x $core_left
foreach name {u_slice0 u_slice1 u_vector u_slice2 u_slice3} orientation {MY MY R0 R0 R0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no partition $name" }
  place_macro -macro_name $name -orientation $orientation -exact -location [list $x $row_bottom]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $channel_width}]
}

# Channels between partitions carry only wires, since rows that narrow would get no taps.
foreach west {u_slice0 u_slice1 u_vector u_slice2} {
  set box [[$block findInst $west] getBBox]
  set left [microns [$box xMax]]
  create_blockage -region [list $left [microns [$box yMin]] [expr {$left + $channel_width}] [microns [$box yMax]]]
}
