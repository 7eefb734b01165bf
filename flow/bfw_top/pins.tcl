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

# Scan ports stand on the bands' stretch of the edge, where their port buffers find rows. A port of an end
# partition goes to the band nearer its pin, since the die's margin beside that partition is one gcell wide
# and its vertical runs overflowed it; the others reach their partitions along the bands, inputs on the
# north band and outputs on the south band.
set block [ord::get_db_block]
set partition_bottom [microns [[[$block findInst u_slice0] getBBox] yMin]]
set partition_top [microns [[[$block findInst u_slice0] getBBox] yMax]]
set partition_middle [expr {($partition_bottom + $partition_top) / 2}]
foreach {side edge} {west_scan left east_scan right} {
  set north {}
  set south {}
  foreach name [set $side] {
    set height ""
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      set box [[$iterm getInst] getBBox]
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      if {abs([microns [$box xMin]] - $core_left) > 1.0 && abs([microns [$box xMax]] - $core_right) > 1.0} continue
      set box [$iterm getBBox]
      set height [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$height ne ""} {
      if {$height > $partition_middle} { lappend north $name } else { lappend south $name }
    } elseif {[string match scan_in* $name]} {
      lappend north $name
    } else {
      lappend south $name
    }
  }
  if {[llength $north]} { set_io_pin_constraint -pin_names $north -region $edge:[expr {$partition_top + 1}]-$core_top }
  if {[llength $south]} { set_io_pin_constraint -pin_names $south -region $edge:$core_bottom-[expr {$partition_bottom - 1}] }
}
