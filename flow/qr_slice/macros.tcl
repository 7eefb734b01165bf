# Working-matrix SRAMs: two columns of two, one bank per column, pins towards the lanes
set macro_halo 1.08
set sram_width 8.36
set sram_height 33.6
lassign [core_box] core_left core_bottom core_right core_top

# Columns stand mid-height, so that feed logic sits above them and return logic below. Their bottom lies
# on a multiple of 2.16 um, which is a row edge and puts the SRAM pins on the M4 tracks (0.048 um from 0.012);
# off the tracks the router finds no access to them.
set column_height [expr {2 * $sram_height}]
set column_bottom [expr {round(($core_bottom + $core_top - $column_height) / 2 / 2.16) * 2.16}]

set srams [macros_of fakeregfile_128x64]
if {[llength $srams] != 4} { error "qr_slice needs four fakeregfile_128x64, found [llength $srams]" }

# West bank is mirrored so that its pin edge faces east. It stands 24 nm in from the core's edge, which puts
# its pin edge between two M5 tracks, as the east bank's is: the router then enters the pins on M4, where a
# via from M5 would come within spacing of the SRAM's M4 supply bars 24 nm away.
set west_left [expr {$core_left + 0.024}]
foreach inst [lrange $srams 0 1] index {0 1} {
  place_macro -macro_name [$inst getName] -orientation MY -exact \
    -location [list $west_left [expr {$column_bottom + $index * $sram_height}]]
}
foreach inst [lrange $srams 2 3] index {0 1} {
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [expr {$core_right - $sram_width}] [expr {$column_bottom + $index * $sram_height}]]
}
foreach inst $srams { $inst setPlacementStatus FIRM }

# Hold buffer room: a 5 um strip along each pin edge is kept half empty.
set west_pins [expr {$west_left + $sram_width + $macro_halo}]
set east_pins [expr {$core_right - $sram_width - $macro_halo}]
set column_top [expr {$column_bottom + $column_height}]
create_blockage -region [list $west_pins $column_bottom [expr {$west_pins + 5.0}] $column_top] -max_density 50
create_blockage -region [list [expr {$east_pins - 5.0}] $column_bottom $east_pins $column_top] -max_density 50
