# Inputs above the FIFOs at mid-strip, weights below the output merge, clocks and test on the short edges
lassign [core_box] core_left core_bottom core_right core_top
set middle [expr {($core_left + $core_right) / 2}]
set inputs [port_names {csi_* grp_* core_rst_n fh_rst_n}]
set weights [port_names {wgt_*}]
set_io_pin_constraint -pin_names $inputs -region top:[expr {$middle - 120}]-[expr {$middle + 120}]
set_io_pin_constraint -pin_names $weights -region bottom:[expr {$middle - 80}]-[expr {$middle + 80}]

# The clocks enter from the west; the scan ports of the east half leave from the east.
set_io_pin_constraint -pin_names [port_names {core_clk fh_clk scan_en test_mode}] -region left:*
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < 32} {incr chain} {
  set side [expr {$chain < 12 || $chain >= 24 ? "west_scan" : "east_scan"}]
  lappend $side scan_in\[$chain\] scan_out\[$chain\]
}
set_io_pin_constraint -pin_names $west_scan -region left:*
set_io_pin_constraint -pin_names $east_scan -region right:*
