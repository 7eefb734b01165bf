include = ["signoff/vector_partition.limits.toml", "signoff/vector_partition.common.toml"]
design = "designs/c0/vector_partition.json"

# D0: C0's layout with spare groups. The logic is C0's, so are the design and the reference netlist.
[files]
synth = "build/vector_partition/c0/eco_synth.v"
def = "build/vector_partition/d0/final.def"
gds = "build/vector_partition/d0/final.gds"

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

# Spare groups stand in free sites of the routed C0 layout, which is otherwise held: no standing cell moves
# or changes, the clock tree and the scan chains are C0's.
[frozen]
start = "build/vector_partition/c0/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "logic"]
except = ["spare_*"]
reason = "the spare groups are new in D0: cells with every input tied low and every output open, placed in free sites"

# Caps against the routed C0 level: spares 2% of its cells and repairs 0.2% (split by the own ECO count);
# none moved
[[goal]]
figure = "eco_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 2.2

[[goal]]
figure = "eco_moved_cells"
value = "cells_moved"
max = 0
