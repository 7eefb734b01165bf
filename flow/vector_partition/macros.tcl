# Vector store SRAMs upright along the south edge in back-to-back pairs, weight buffers in the east column
set macro_halo 1.08
set store_width 16.72
set buffer_width 33.25
set buffer_height 46.8
set channel_width 16.56
lassign [core_box] core_left core_bottom core_right core_top

# The SRAMs stand 36 nm above the core's edge, on a multiple of 0.048 um, which puts their pins on the
# M4 tracks; off the tracks the router finds no access to them.
set macro_bottom [expr {ceil($core_bottom / 0.048) * 0.048}]

set stores [macros_of fakeram_256x128]
set buffers [macros_of fakeram7_64x256]
if {[llength $stores] != 9 || [llength $buffers] != 2} {
  error "vector_partition needs nine fakeram_256x128 and two fakeram7_64x256"
}

# The first store stands alone at the west edge with its pins east (MY); the other eight follow as
# back-to-back pairs, so that each channel between pairs is shared by two pin edges.
set x $core_left
place_macro -macro_name [[lindex $stores 0] getName] -orientation MY -exact -location [list $x $macro_bottom]
set x [expr {$x + $store_width}]
foreach {west east} [lrange $stores 1 end] {
  set x [expr {$x + $channel_width}]
  place_macro -macro_name [$west getName] -orientation R0 -exact -location [list $x $macro_bottom]
  set x [expr {$x + $store_width}]
  place_macro -macro_name [$east getName] -orientation MY -exact -location [list $x $macro_bottom]
  set x [expr {$x + $store_width}]
}

# Weight buffers stacked against the east edge, pins west towards the normalizer. A gap of 0.96 um between
# them gives the router room for the upper buffer's lowest pin, which abutting left within spacing of the
# lower buffer's top edge.
set buffer_x [expr {$core_right - $buffer_width}]
set buffer_pitch [expr {$buffer_height + 0.96}]
foreach inst $buffers index {0 1} {
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list $buffer_x [expr {$macro_bottom + $index * $buffer_pitch}]]
}
foreach inst [concat $stores $buffers] { $inst setPlacementStatus FIRM }

# Hold buffer room: a 4 um strip along each store's pin edge is kept half empty.
foreach inst $stores {
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[microns [$box xMax]] + $macro_halo}]
    create_blockage -region [list $edge $bottom [expr {$edge + 4.0}] $top] -max_density 50
  } else {
    set edge [expr {[microns [$box xMin]] - $macro_halo}]
    create_blockage -region [list [expr {$edge - 4.0}] $bottom $edge $top] -max_density 50
  }
}
