include = ["signoff/vector_partition.limits.toml", "signoff/vector_partition.common.toml"]
design = "designs/e0/vector_partition.json"

# E0: the repaired RTL laid out anew by the routed flow, then B0's hold and transition ECO and D0's spare
# groups. The reference netlist is the synthesis of the E0 copy.
[files]
synth = "build/vector_partition/e0/synth.v"
def = "build/vector_partition/e0/final.def"
gds = "build/vector_partition/e0/final.gds"

# B0's mode constraints: 110 ps data slew, which the locked limits cannot tighten
[[mode]]
name = "func"
sdc = ["constraints/vector_partition.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vector_partition.b0.shift.sdc"]

# B0 hold uncertainty
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.035]

# Spare groups stand in free sites of the E0 layout after its hold ECO, which is otherwise held. The hold
# ECO's own caps against the routed layout are judged by the project's ECO count.
[frozen]
start = "build/vector_partition/e0/b0.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "logic"]
except = ["spare_*"]
reason = "the spare groups are added after the hold ECO: cells with every input tied low and every output open, placed in free sites"

# Caps against the layout after the hold ECO: spares 2% of its cells and repairs 0.2% (split by the own ECO
# count); none moved
[[goal]]
figure = "eco_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 2.2

[[goal]]
figure = "eco_moved_cells"
value = "cells_moved"
max = 0
