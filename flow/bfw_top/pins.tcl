# Inputs above the FIFOs at mid-strip, weights below the output merge, clocks and test on the short edges
lassign [core_box] core_left core_bottom core_right core_top
set middle [expr {($core_left + $core_right) / 2}]
set inputs [port_names {csi_* grp_* core_rst_n fh_rst_n}]
set weights [port_names {wgt_*}]
set_io_pin_constraint -pin_names $inputs -region top:[expr {$middle - 120}]-[expr {$middle + 120}]
set_io_pin_constraint -pin_names $weights -region bottom:[expr {$middle - 80}]-[expr {$middle + 80}]

# The clocks enter from the west. Scan ports leave on the side of the partition that they serve,
# so the chains of u_slice2 and u_slice3 leave from the east.
set_io_pin_constraint -pin_names [port_names {core_clk fh_clk scan_en test_mode}] -region left:*
set west_scan {}
set east_scan {}
foreach name [port_names {scan_in* scan_out*}] {
  set side west_scan
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in {u_slice2 u_slice3}} { set side east_scan }
    }
  }
  lappend $side $name
}
set_io_pin_constraint -pin_names $west_scan -region left:*
set_io_pin_constraint -pin_names $east_scan -region right:*
