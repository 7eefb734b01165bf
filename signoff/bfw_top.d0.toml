include = ["signoff/bfw_top.limits.toml", "signoff/bfw_top.common.toml", "signoff/bfw_top.supply.toml"]
patience = 4
design = "designs/c0/bfw_top.json"

# D0: C0's layout (B0's) with spare groups, on the partitions' D0 views and layouts. The logic is C0's.
[files]
synth = "build/bfw_top/synth.v"
def = "build/bfw_top/d0/final.def"
gds = "build/bfw_top/d0/final.gds"

# B0's mode constraints
[[mode]]
name = "func"
sdc = ["constraints/bfw_top.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfw_top.b0.shift.sdc"]

# B0 hold uncertainty
[[timing.clock]]
name = ["core_clk", "fh_clk"]
uncertainty_ns = [0.010, 0.035]

# Spare groups stand in free sites of the routed C0 layout, which is otherwise held: no standing cell moves
# or changes, the clock tree and the scan chains are C0's.
[frozen]
start = "build/bfw_top/c0/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "logic"]
except = ["spare_*"]
reason = "the spare groups are new in D0: cells with every input tied low and every output open, placed in free sites"

# Caps against the routed C0 top: spares 8% of its own cells and repairs 0.2% (split by the own ECO count);
# none moved
[[goal]]
figure = "eco_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 8.2

[[goal]]
figure = "eco_moved_cells"
value = "cells_moved"
max = 0

# Hardened partitions: their D0 timing views and layouts, and the abstracts of A0, since no ECO moves a pin.
# Each partition's own D0 run must have passed on that layout.
[[macro]]
name = "qr_slice"
lef = "build/qr_slice/qr_slice.lef"
gds = "build/qr_slice/d0/final.gds"
lib = { slow = "build/qr_slice/d0/qr_slice.slow.lib", typical = "build/qr_slice/d0/qr_slice.typical.lib", fast = "build/qr_slice/d0/qr_slice.fast.lib" }
report = "build/signoff/qr_slice.d0/report.json"

[[macro]]
name = "vector_partition"
lef = "build/vector_partition/vector_partition.lef"
gds = "build/vector_partition/d0/final.gds"
lib = { slow = "build/vector_partition/d0/vector_partition.slow.lib", typical = "build/vector_partition/d0/vector_partition.typical.lib", fast = "build/vector_partition/d0/vector_partition.fast.lib" }
report = "build/signoff/vector_partition.d0/report.json"
