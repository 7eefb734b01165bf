name,figure,value
bfw_top,bench_burst_cycles,11913
bfw_top,bench_subband_cycles,2211
bfw_top,cell_area_um2,2387.68
bfw_top,core_area_um2,128665
bfw_top,die_area_um2,129684
bfw_top,excepted_endpoints,1016
bfw_top,exceptions,10
bfw_top,hold_slack_ns,0.004176
bfw_top,max_delays_ns,0.588
bfw_top,period_ns,1.176
bfw_top,power_mw,216.742
bfw_top,setup_slack_ns,0.105185
bfw_top,synth_cells,7038
bfw_top,timed_endpoints,15672
bfw_top,wire_length_um,274190
bfw_top.b0,bench_burst_cycles,11913
bfw_top.b0,bench_subband_cycles,2211
bfw_top.b0,cell_area_um2,2405.96
bfw_top.b0,core_area_um2,128665
bfw_top.b0,die_area_um2,129684
bfw_top.b0,eco_added_pct,2.05632
bfw_top.b0,eco_moved_pct,0
bfw_top.b0,excepted_endpoints,1016
bfw_top.b0,exceptions,10
bfw_top.b0,hold_slack_ns,0.002257
bfw_top.b0,max_delays_ns,0.588
bfw_top.b0,period_ns,1.176
bfw_top.b0,power_mw,216.761
bfw_top.b0,setup_slack_ns,0.105233
bfw_top.b0,synth_cells,7038
bfw_top.b0,timed_endpoints,15672
bfw_top.b0,wire_length_um,274409
bfw_top.c0,bench_burst_cycles,11913
bfw_top.c0,bench_subband_cycles,2211
bfw_top.c0,cell_area_um2,2405.96
bfw_top.c0,core_area_um2,128665
bfw_top.c0,die_area_um2,129684
bfw_top.c0,eco_added_pct,0
bfw_top.c0,excepted_endpoints,1016
bfw_top.c0,exceptions,10
bfw_top.c0,hold_slack_ns,0.002257
bfw_top.c0,max_delays_ns,0.588
bfw_top.c0,period_ns,1.176
bfw_top.c0,power_mw,216.79
bfw_top.c0,setup_slack_ns,0.105513
bfw_top.c0,synth_cells,7038
bfw_top.c0,timed_endpoints,15672
bfw_top.c0,wire_length_um,274409
bfw_top.d0,bench_burst_cycles,11913
bfw_top.d0,bench_subband_cycles,2211
bfw_top.d0,cell_area_um2,2528.65
bfw_top.d0,core_area_um2,128665
bfw_top.d0,die_area_um2,129684
bfw_top.d0,eco_added_pct,7.09061
bfw_top.d0,eco_moved_cells,0
bfw_top.d0,excepted_endpoints,1016
bfw_top.d0,exceptions,10
bfw_top.d0,hold_slack_ns,0.002211
bfw_top.d0,max_delays_ns,0.588
bfw_top.d0,period_ns,1.176
bfw_top.d0,power_mw,216.798
bfw_top.d0,setup_slack_ns,0.105443
bfw_top.d0,synth_cells,7038
bfw_top.d0,timed_endpoints,15672
bfw_top.d0,wire_length_um,275095
bfw_top.d1,bench_burst_cycles,11855
bfw_top.d1,bench_subband_cycles,2211
bfw_top.d1,cell_area_um2,2528.65
bfw_top.d1,core_area_um2,128665
bfw_top.d1,die_area_um2,129684
bfw_top.d1,eco_added_cells,0
bfw_top.d1,eco_moved_cells,0
bfw_top.d1,eco_removed_cells,0
bfw_top.d1,excepted_endpoints,1016
bfw_top.d1,exceptions,10
bfw_top.d1,hold_slack_ns,0.002211
bfw_top.d1,max_delays_ns,0.588
bfw_top.d1,period_ns,1.176
bfw_top.d1,power_mw,216.795
bfw_top.d1,setup_slack_ns,0.105443
bfw_top.d1,synth_cells,7046
bfw_top.d1,timed_endpoints,15672
bfw_top.d1,wire_length_um,275195
bfw_top.e0,bench_burst_cycles,11855
bfw_top.e0,bench_subband_cycles,2211
bfw_top.e0,cell_area_um2,2538.98
bfw_top.e0,core_area_um2,128665
bfw_top.e0,die_area_um2,129684
bfw_top.e0,eco_added_pct,6.70587
bfw_top.e0,eco_moved_cells,0
bfw_top.e0,excepted_endpoints,1016
bfw_top.e0,exceptions,10
bfw_top.e0,hold_slack_ns,0.001246
bfw_top.e0,max_delays_ns,0.588
bfw_top.e0,period_ns,1.176
bfw_top.e0,power_mw,217.057
bfw_top.e0,setup_slack_ns,0.110565
bfw_top.e0,synth_cells,6900
bfw_top.e0,timed_endpoints,15676
bfw_top.e0,wire_length_um,273870
qr_slice,bench_burst_cycles,11913
qr_slice,bench_subband_cycles,2211
qr_slice,cell_area_um2,8007.82
qr_slice,core_area_um2,16092.8
qr_slice,die_area_um2,16368.7
qr_slice,excepted_endpoints,0
qr_slice,exceptions,4
qr_slice,hold_slack_ns,0.003664
qr_slice,period_ns,1.176
qr_slice,power_mw,36.5947
qr_slice,setup_slack_ns,0.062597
qr_slice,synth_cells,42421
qr_slice,timed_endpoints,41176
qr_slice,wire_length_um,416894
qr_slice.b0,bench_burst_cycles,11913
qr_slice.b0,bench_subband_cycles,2211
qr_slice.b0,cell_area_um2,8049.68
qr_slice.b0,core_area_um2,16092.8
qr_slice.b0,die_area_um2,16368.7
qr_slice.b0,eco_added_pct,1.38973
qr_slice.b0,eco_moved_pct,0
qr_slice.b0,excepted_endpoints,0
qr_slice.b0,exceptions,4
qr_slice.b0,hold_slack_ns,0.001193
qr_slice.b0,period_ns,1.176
qr_slice.b0,power_mw,36.5972
qr_slice.b0,setup_slack_ns,0.062596
qr_slice.b0,synth_cells,42421
qr_slice.b0,timed_endpoints,41176
qr_slice.b0,wire_length_um,417191
qr_slice.c0,bench_burst_cycles,11913
qr_slice.c0,bench_subband_cycles,2211
qr_slice.c0,cell_area_um2,8049.68
qr_slice.c0,core_area_um2,16092.8
qr_slice.c0,die_area_um2,16368.7
qr_slice.c0,eco_added_cells,0
qr_slice.c0,excepted_endpoints,0
qr_slice.c0,exceptions,4
qr_slice.c0,hold_slack_ns,0.001193
qr_slice.c0,period_ns,1.176
qr_slice.c0,power_mw,36.5972
qr_slice.c0,setup_slack_ns,0.062596
qr_slice.c0,synth_cells,42421
qr_slice.c0,timed_endpoints,41176
qr_slice.c0,wire_length_um,417191
qr_slice.d0,bench_burst_cycles,11913
qr_slice.d0,bench_subband_cycles,2211
qr_slice.d0,cell_area_um2,8140.61
qr_slice.d0,core_area_um2,16092.8
qr_slice.d0,die_area_um2,16368.7
qr_slice.d0,eco_added_pct,1.57005
qr_slice.d0,eco_moved_cells,0
qr_slice.d0,excepted_endpoints,0
qr_slice.d0,exceptions,4
qr_slice.d0,hold_slack_ns,0.001194
qr_slice.d0,period_ns,1.176
qr_slice.d0,power_mw,36.5987
qr_slice.d0,setup_slack_ns,0.062588
qr_slice.d0,synth_cells,42421
qr_slice.d0,timed_endpoints,41176
qr_slice.d0,wire_length_um,417669
qr_slice.e0,bench_burst_cycles,11855
qr_slice.e0,bench_subband_cycles,2211
qr_slice.e0,cell_area_um2,8188.41
qr_slice.e0,core_area_um2,16092.8
qr_slice.e0,die_area_um2,16368.7
qr_slice.e0,eco_added_pct,1.70511
qr_slice.e0,eco_moved_cells,0
qr_slice.e0,excepted_endpoints,0
qr_slice.e0,exceptions,4
qr_slice.e0,hold_slack_ns,0.001245
qr_slice.e0,period_ns,1.176
qr_slice.e0,power_mw,36.7073
qr_slice.e0,setup_slack_ns,0.061054
qr_slice.e0,synth_cells,42646
qr_slice.e0,timed_endpoints,41176
qr_slice.e0,wire_length_um,423691
vector_partition,bench_burst_cycles,11913
vector_partition,bench_subband_cycles,2211
vector_partition,cell_area_um2,7243.59
vector_partition,core_area_um2,30801.8
vector_partition,die_area_um2,31215.7
vector_partition,excepted_endpoints,0
vector_partition,exceptions,4
vector_partition,hold_slack_ns,0.002873
vector_partition,period_ns,1.176
vector_partition,power_mw,68.0216
vector_partition,setup_slack_ns,0.048887
vector_partition,synth_cells,33687
vector_partition,timed_endpoints,41941
vector_partition,wire_length_um,489243
vector_partition.b0,bench_burst_cycles,11913
vector_partition.b0,bench_subband_cycles,2211
vector_partition.b0,cell_area_um2,7328.71
vector_partition.b0,core_area_um2,30801.8
vector_partition.b0,die_area_um2,31215.7
vector_partition.b0,eco_added_pct,3.12567
vector_partition.b0,eco_moved_pct,0.00646691
vector_partition.b0,excepted_endpoints,0
vector_partition.b0,exceptions,4
vector_partition.b0,hold_slack_ns,0.002068
vector_partition.b0,period_ns,1.176
vector_partition.b0,power_mw,68.0294
vector_partition.b0,setup_slack_ns,0.048861
vector_partition.b0,synth_cells,33687
vector_partition.b0,timed_endpoints,41941
vector_partition.b0,wire_length_um,489427
vector_partition.c0,bench_burst_cycles,11913
vector_partition.c0,bench_subband_cycles,2211
vector_partition.c0,cell_area_um2,7366.79
vector_partition.c0,core_area_um2,30801.8
vector_partition.c0,die_area_um2,31215.7
vector_partition.c0,eco_added_cells,379
vector_partition.c0,eco_moved_pct,0.0020903
vector_partition.c0,excepted_endpoints,0
vector_partition.c0,exceptions,4
vector_partition.c0,hold_slack_ns,0.001632
vector_partition.c0,period_ns,1.176
vector_partition.c0,power_mw,68.0583
vector_partition.c0,setup_slack_ns,0.048861
vector_partition.c0,synth_cells,34005
vector_partition.c0,timed_endpoints,41977
vector_partition.c0,wire_length_um,497010
vector_partition.d0,bench_burst_cycles,11913
vector_partition.d0,bench_subband_cycles,2211
vector_partition.d0,cell_area_um2,7456.28
vector_partition.d0,core_area_um2,30801.8
vector_partition.d0,die_area_um2,31215.7
vector_partition.d0,eco_added_pct,1.67154
vector_partition.d0,eco_moved_cells,0
vector_partition.d0,excepted_endpoints,0
vector_partition.d0,exceptions,4
vector_partition.d0,hold_slack_ns,0.001638
vector_partition.d0,period_ns,1.176
vector_partition.d0,power_mw,68.0595
vector_partition.d0,setup_slack_ns,0.048861
vector_partition.d0,synth_cells,34005
vector_partition.d0,timed_endpoints,41977
vector_partition.d0,wire_length_um,497449
vector_partition.e0,bench_burst_cycles,11855
vector_partition.e0,bench_subband_cycles,2211
vector_partition.e0,cell_area_um2,7452.63
vector_partition.e0,core_area_um2,30801.8
vector_partition.e0,die_area_um2,31215.7
vector_partition.e0,eco_added_pct,1.75773
vector_partition.e0,eco_moved_cells,0
vector_partition.e0,excepted_endpoints,0
vector_partition.e0,exceptions,4
vector_partition.e0,hold_slack_ns,0.001363
vector_partition.e0,period_ns,1.176
vector_partition.e0,power_mw,67.8778
vector_partition.e0,setup_slack_ns,0.056693
vector_partition.e0,synth_cells,34155
vector_partition.e0,timed_endpoints,41977
vector_partition.e0,wire_length_um,484551
