# Ricaurte-BFW top level: times in ps, loads in fF
# mode: flow (scan_en and test_mode free), func, shift, or views for the top's timing views
if {![info exists mode]} { set mode flow }

# Clocks
set core_period [expr {$mode eq "shift" ? 10000.0 : 1176.0}]
set fh_period [expr {$mode eq "shift" ? 10000.0 : 2034.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fh_clk -period $fh_period [get_ports fh_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Test control
# The flow leaves scan_en and test_mode free so that shift paths behind the clock gates get hold repair.
if {$mode eq "func"} {
  # Functional mode: no shift, and the partitions' SRAM chip enables follow the logic.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronizers are in use.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input, and scan_en holds the partitions' SRAM chip enables low.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: resets bypass their synchronizers.
  set_case_analysis 1 [get_ports test_mode]
}

# Port electrical
# Timing views are written without the input driver, which would otherwise count into every arc.
if {$mode ne "views"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Design rules
# The layout holds every data net to 110 ps, the slew that the long buses along the bands are repeated for.
set_max_transition [expr {$mode eq "flow" ? 110 : 160}] [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Crossings between core_clk and fh_clk
# The FIFO pointers are Gray-coded and synchronized, so only their skew matters: half a core period
# keeps every bit of one pointer within one core cycle of the others.
set_max_delay 588 -ignore_clock_latency -from [get_clocks fh_clk] -to [get_clocks core_clk]
set_max_delay 588 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fh_clk]
# Hold has no meaning across the asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks fh_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fh_clk]


# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fh_edge [at_mean_arrival fh_clk]
set csi_inputs [get_ports {csi_valid csi_data* csi_tag*}]
set grp_inputs [get_ports {grp_valid grp_data*}]
set wgt_outputs [get_ports {wgt_valid wgt_data* wgt_header*}]
# The last two chains run on fh_clk; the partitions' chains and the top's first two on core_clk.
set chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
set fh_scan_in {}
set fh_scan_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set domain [expr {$chain < $chains - 2 ? "core" : "fh"}]
  lappend ${domain}_scan_in [get_ports "scan_in\[$chain\]"]
  lappend ${domain}_scan_out [get_ports "scan_out\[$chain\]"]
}
set test_inputs [get_ports {scan_en test_mode}]

# Reset inputs
# Both resets are asynchronous at the pins and go to synchronizers and to the asynchronously cleared
# handshake flops of both domains, so beyond the nominal delay on their own clock they are bounded like
# the crossings.
# Their delay counts from the clock's source rather than from the registers' mean arrival, which behind the
# tree (about 700 ps here) would otherwise count into the bound below, a bound that ignores clock latency.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fh_clk [get_ports fh_rst_n]
set_max_delay 588 -ignore_clock_latency -from [get_ports {core_rst_n fh_rst_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n fh_rst_n}]

if {$mode eq "shift"} {
  # Every port at 40% of the shift period, on the clock of its logic
  set_input_delay {*}$fh_edge -max 4000 [concat $csi_inputs $grp_inputs $fh_scan_in $test_inputs]
  set_input_delay {*}$fh_edge -min 0 [concat $csi_inputs $grp_inputs $fh_scan_in $test_inputs]
  set_output_delay {*}$fh_edge -max 4000 [concat [get_ports {csi_ready grp_ready}] $fh_scan_out]
  set_output_delay {*}$fh_edge -min 0 [concat [get_ports {csi_ready grp_ready}] $fh_scan_out]
  set_input_delay {*}$core_edge -max 4000 [concat [get_ports wgt_ready] $core_scan_in]
  set_input_delay {*}$core_edge -min 0 [concat [get_ports wgt_ready] $core_scan_in]
  set_input_delay {*}$core_edge -max 4000 -add_delay $test_inputs
  set_input_delay {*}$core_edge -min 0 -add_delay $test_inputs
  set_output_delay {*}$core_edge -max 4000 [concat $wgt_outputs $core_scan_out]
  set_output_delay {*}$core_edge -min 0 [concat $wgt_outputs $core_scan_out]
} else {
  # CSI in
  set_input_delay {*}$fh_edge -max 900 $csi_inputs
  set_input_delay {*}$fh_edge -min 0 $csi_inputs
  set_output_delay {*}$fh_edge -max 900 [get_ports csi_ready]
  set_output_delay {*}$fh_edge -min 0 [get_ports csi_ready]

  # Group decisions and configuration in
  set_input_delay {*}$fh_edge -max 810 $grp_inputs
  set_input_delay {*}$fh_edge -min 0 $grp_inputs
  set_output_delay {*}$fh_edge -max 810 [get_ports grp_ready]
  set_output_delay {*}$fh_edge -min 0 [get_ports grp_ready]

  # Weights out
  set_output_delay {*}$core_edge -max 590 $wgt_outputs
  set_output_delay {*}$core_edge -min 0 $wgt_outputs
  set_input_delay {*}$core_edge -max 530 [get_ports wgt_ready]
  set_input_delay {*}$core_edge -min 0 [get_ports wgt_ready]

  # Scan and test ports at 40% of their chain's period; scan_en and test_mode reach both domains.
  set_input_delay {*}$core_edge -max 470.4 [concat $core_scan_in $test_inputs]
  set_input_delay {*}$core_edge -min 0 [concat $core_scan_in $test_inputs]
  set_output_delay {*}$core_edge -max 470.4 $core_scan_out
  set_output_delay {*}$core_edge -min 0 $core_scan_out
  set_input_delay {*}$fh_edge -max 813.6 $fh_scan_in
  set_input_delay {*}$fh_edge -min 0 $fh_scan_in
  set_input_delay {*}$fh_edge -max 813.6 -add_delay $test_inputs
  set_input_delay {*}$fh_edge -min 0 -add_delay $test_inputs
  set_output_delay {*}$fh_edge -max 813.6 $fh_scan_out
  set_output_delay {*}$fh_edge -min 0 $fh_scan_out
}

# scan_en and test_mode are static in every mode and sign-off holds them by case analysis, so in the flow,
# which leaves them free for the hold repair of shift paths, their setup at the functional period is void.
if {$mode eq "flow"} {
  set_false_path -setup -from $test_inputs
}
