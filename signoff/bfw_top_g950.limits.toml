# Ricaurte-BFW top level, 950 MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.110
max_delay_ns = 0.526

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.052

[[timing.clock]]
name = "fh_clk"
modes = ["func"]
period_ns = 2.034

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["csi_valid", "csi_data*", "csi_tag*"]
modes = ["func"]
input_ns = [0.0, 0.900]

[[timing.port]]
name = "csi_ready"
modes = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["grp_valid", "grp_data*"]
modes = ["func"]
input_ns = [0.0, 0.810]

[[timing.port]]
name = "grp_ready"
modes = ["func"]
output_ns = [0.0, 0.810]

[[timing.port]]
name = ["wgt_valid", "wgt_data*", "wgt_header*"]
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "wgt_ready"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_burst_cycles"
max = 14000

[[goal]]
figure = "bench_subband_cycles"
max = 2800

# Outline: the one at 850 MHz, unchanged
[[goal]]
figure = "die_area_um2"
max = 130300
