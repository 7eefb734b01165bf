# CSI, configuration, jobs and the feed face the north band; returns and weights the south band
set north [port_names {core_rst_n csi_* grp_* cfg_* job_*
  feed_req feed_grant feed_grant_slice* feed_valid* feed_data*}]
set south [port_names {ret_valid ret_data* ret_free wgt_*}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*

# Clock and test on the short edges
set test [port_names {core_clk scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $test -region $test_edge:*
