# Vector partition: times in ps, loads in fF
# mode: flow (scan_en and test_mode free), func, shift, or views for the partition's timing views
if {![info exists mode]} { set mode flow }

# Clocks
set core_period [expr {$mode eq "shift" ? 10000.0 : 1176.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Test control
# The flow leaves scan_en and test_mode free so that shift paths behind the clock gates get hold repair.
if {$mode eq "func"} {
  # Functional mode: no shift, and the SRAM chip enables follow the logic.
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is unread in a partition and held as the top holds it.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input, and scan_en holds the SRAM chip enables low.
  set_case_analysis 1 [get_ports scan_en]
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
# The SRAMs have typical views only, so they take twice the derate.
set sram_views [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_views
set_timing_derate -late -cell_delay 1.10 $sram_views

# Design rules
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set test_ports [get_ports {scan_en test_mode scan_in*}]
proc inputs_of {pattern} { get_ports -filter "direction == input" $pattern }
proc outputs_of {pattern} { get_ports -filter "direction == output" $pattern }
set functional_inputs [concat [get_ports core_rst_n] [inputs_of csi_*] [inputs_of grp_*] [inputs_of cfg_*] \
  [inputs_of job_*] [inputs_of feed_*] [inputs_of ret_*] [inputs_of wgt_*]]
set functional_outputs [concat [outputs_of csi_*] [outputs_of job_*] [outputs_of feed_*] [outputs_of ret_*] \
  [outputs_of wgt_*]]

# Every functional port is registered inside, so the top's wires get most of the cycle.
if {$mode eq "shift"} {
  set_input_delay {*}$core_edge -max 4000 [concat $functional_inputs $test_ports]
  set_input_delay {*}$core_edge -min 0 [concat $functional_inputs $test_ports]
  set_output_delay {*}$core_edge -max 4000 [concat $functional_outputs [get_ports scan_out*]]
  set_output_delay {*}$core_edge -min 0 [concat $functional_outputs [get_ports scan_out*]]
} else {
  set_input_delay {*}$core_edge -max 800 $functional_inputs
  set_input_delay {*}$core_edge -min 0 $functional_inputs
  set_output_delay {*}$core_edge -max 800 $functional_outputs
  set_output_delay {*}$core_edge -min 0 $functional_outputs

  # Scan and test ports at 40% of the period.
  set_input_delay {*}$core_edge -max 470.4 $test_ports
  set_input_delay {*}$core_edge -min 0 $test_ports
  set_output_delay {*}$core_edge -max 470.4 [get_ports scan_out*]
  set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
}

# scan_en and test_mode are static in every mode and sign-off holds them by case analysis, so in the flow,
# which leaves them free for the hold repair of shift paths, their setup at the functional period is void.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
