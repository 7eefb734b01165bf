# Vector partition, 950 MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The stated SRAM power, scaled from 850 MHz to the grade's clock
[power.macro_mw]
fakeram_256x128 = 3.36
fakeram7_64x256 = 2.80

[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.052

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]

# Outline: the one at 850 MHz, unchanged
[[goal]]
figure = "die_area_um2"
max = 31300
