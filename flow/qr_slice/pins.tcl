# Feed from the north band, return to the south band, both on the western two thirds of the edge:
# that is the side nearest the vector partition once the west slices are mirrored in the top.
lassign [core_box] core_left core_bottom core_right core_top
set reach [expr {$core_left + 2.0 * ($core_right - $core_left) / 3}]
set feed [port_names {feed_valid feed_data* feed_free core_rst_n}]
set return [port_names {ret_req ret_grant ret_valid ret_data*}]
set_io_pin_constraint -pin_names $feed -region top:$core_left-$reach
set_io_pin_constraint -pin_names $return -region bottom:$core_left-$reach

# Clock and test on the short edge away from the vector partition (east here, west once mirrored), which is
# nearer the top's own clock and test pins on the strip's ends
set test [port_names {core_clk scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $test -region $test_edge:*
