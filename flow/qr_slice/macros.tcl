# Working-matrix SRAMs: two columns of two, one bank per column, pins towards the lanes
set macro_halo 1.08
set sram_width 8.36
set sram_height 33.6
lassign [core_box] core_left core_bottom core_right core_top

# Columns stand mid-height, on whole rows, so that feed logic sits above them and return logic below.
set column_height [expr {2 * $sram_height}]
set column_bottom [expr {$core_bottom + round(($core_top - $core_bottom - $column_height) / 2 / 0.27) * 0.27}]

set srams [macros_of fakeregfile_128x64]
if {[llength $srams] != 4} { error "qr_slice needs four fakeregfile_128x64, found [llength $srams]" }

# West bank is mirrored so that its pin edge faces east.
foreach inst [lrange $srams 0 1] index {0 1} {
  place_macro -macro_name [$inst getName] -orientation MY -exact \
    -location [list $core_left [expr {$column_bottom + $index * $sram_height}]]
}
foreach inst [lrange $srams 2 3] index {0 1} {
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [expr {$core_right - $sram_width}] [expr {$column_bottom + $index * $sram_height}]]
}
foreach inst $srams { $inst setPlacementStatus FIRM }

# Hold buffer room: a 5 um strip along each pin edge is kept half empty.
set west_pins [expr {$core_left + $sram_width + $macro_halo}]
set east_pins [expr {$core_right - $sram_width - $macro_halo}]
set column_top [expr {$column_bottom + $column_height}]
create_blockage -region [list $west_pins $column_bottom [expr {$west_pins + 5.0}] $column_top] -max_density 50
create_blockage -region [list [expr {$east_pins - 5.0}] $column_bottom $east_pins $column_top] -max_density 50
