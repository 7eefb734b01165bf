name,figure,value
bfw_top,bench_burst_cycles,11913
bfw_top,bench_subband_cycles,2211
bfw_top,cell_area_um2,2244.8
bfw_top,core_area_um2,140534
bfw_top,die_area_um2,141631
bfw_top,excepted_endpoints,1016
bfw_top,exceptions,10
bfw_top,hold_slack_ns,0.004217
bfw_top,max_delays_ns,0.588
bfw_top,period_ns,1.176
bfw_top,power_mw,216.141
bfw_top,setup_slack_ns,0.043108
bfw_top,synth_cells,6988
bfw_top,timed_endpoints,15672
bfw_top,wire_length_um,295618
qr_slice,bench_burst_cycles,11913
qr_slice,bench_subband_cycles,2211
qr_slice,cell_area_um2,7984.23
qr_slice,core_area_um2,18532.5
qr_slice,die_area_um2,18827.7
qr_slice,excepted_endpoints,0
qr_slice,exceptions,4
qr_slice,hold_slack_ns,0.00346
qr_slice,period_ns,1.176
qr_slice,power_mw,36.5487
qr_slice,setup_slack_ns,0.059209
qr_slice,synth_cells,42421
qr_slice,timed_endpoints,41176
qr_slice,wire_length_um,413908
vector_partition,bench_burst_cycles,11913
vector_partition,bench_subband_cycles,2211
vector_partition,cell_area_um2,7094.37
vector_partition,core_area_um2,36271.3
vector_partition,die_area_um2,36707.3
vector_partition,excepted_endpoints,0
vector_partition,exceptions,4
vector_partition,hold_slack_ns,0.002986
vector_partition,period_ns,1.176
vector_partition,power_mw,67.6002
vector_partition,setup_slack_ns,0.054136
vector_partition,synth_cells,33687
vector_partition,timed_endpoints,41941
vector_partition,wire_length_um,457707
