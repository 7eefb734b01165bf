# Feed from the north band, return to the south band
set feed [port_names {feed_valid feed_data* feed_free core_rst_n}]
set return [port_names {ret_req ret_grant ret_valid ret_data*}]
set_io_pin_constraint -pin_names $feed -region top:*
set_io_pin_constraint -pin_names $return -region bottom:*

# Clock and test on the short edges
set test [port_names {core_clk scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $test -region $test_edge:*
