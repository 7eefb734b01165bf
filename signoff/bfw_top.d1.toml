include = ["signoff/bfw_top.limits.toml", "signoff/bfw_top.common.toml", "signoff/bfw_top.supply.toml"]
patience = 4
design = "designs/d1/bfw_top.json"

# D1: the idle word in the decoder, built in metal from D0's spare cells. The reference netlist is a
# synthesis of the D1 patched RTL.
[files]
synth = "build/bfw_top/d1/synth.v"
def = "build/bfw_top/d1/final.def"
gds = "build/bfw_top/d1/final.gds"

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

# Metal only: every cell of D0 in its place, fill included, and every layer from V4 up as D0 drew it, so
# that D1 costs the masks of M1 to M4 and V1 to V3 alone
[frozen]
start = "build/bfw_top/d0/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# No cell added, removed or moved
[[goal]]
figure = "eco_added_cells"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_removed_cells"
value = "cells_removed"
max = 0

[[goal]]
figure = "eco_moved_cells"
value = "cells_moved"
max = 0

# Hardened partitions: D1 keeps their D0 layouts, which are not signed off again; their D0 runs must have passed.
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
