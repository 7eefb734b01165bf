include = ["signoff/bfw_top.limits.toml", "signoff/bfw_top.common.toml", "signoff/bfw_top.supply.toml"]
patience = 4
design = "designs/e0/bfw_top.json"

# E0: the repaired RTL laid out anew on the partitions' E0 views, then B0's hold and transition ECO and D0's
# spare groups. The reference netlist is the synthesis of the E0 copy.
[files]
synth = "build/bfw_top/e0/synth.v"
def = "build/bfw_top/e0/final.def"
gds = "build/bfw_top/e0/final.gds"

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

# Spare groups stand in free sites of the E0 top after its hold ECO, which is otherwise held. The hold ECO's
# own caps against the routed top are judged by the project's ECO count.
[frozen]
start = "build/bfw_top/e0/b0.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "logic"]
except = ["spare_*"]
reason = "the spare groups are added after the hold ECO: cells with every input tied low and every output open, placed in free sites"

# Caps against the top after the hold ECO: spares 8% of its own cells and repairs 0.2% (split by the own ECO
# count); none moved
[[goal]]
figure = "eco_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 8.2

[[goal]]
figure = "eco_moved_cells"
value = "cells_moved"
max = 0

# Hardened partitions: their E0 abstracts, timing views and layouts. Each partition's own E0 run must have
# passed on that layout.
[[macro]]
name = "qr_slice"
lef = "build/qr_slice/e0/qr_slice.lef"
gds = "build/qr_slice/e0/final.gds"
lib = { slow = "build/qr_slice/e0/qr_slice.slow.lib", typical = "build/qr_slice/e0/qr_slice.typical.lib", fast = "build/qr_slice/e0/qr_slice.fast.lib" }
report = "build/signoff/qr_slice.e0/report.json"

[[macro]]
name = "vector_partition"
lef = "build/vector_partition/e0/vector_partition.lef"
gds = "build/vector_partition/e0/final.gds"
lib = { slow = "build/vector_partition/e0/vector_partition.slow.lib", typical = "build/vector_partition/e0/vector_partition.typical.lib", fast = "build/vector_partition/e0/vector_partition.fast.lib" }
report = "build/signoff/vector_partition.e0/report.json"
