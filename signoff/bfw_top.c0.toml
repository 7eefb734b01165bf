include = ["signoff/bfw_top.limits.toml", "signoff/bfw_top.common.toml", "signoff/bfw_top.supply.toml"]
patience = 4
design = "designs/c0/bfw_top.json"

# C0 keeps the top's B0 layout, with the vector partition's C0 views and layout. The top's own RTL is A0's.
[files]
synth = "build/bfw_top/synth.v"
def = "build/bfw_top/c0/final.def"
gds = "build/bfw_top/c0/final.gds"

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

# The top keeps B0's layout unless its timing asks for a repair. Its start is then B0's routed netlist, as
# sign-off refuses a start that is the final layout itself; placement is not compared here, and the project's
# own ECO count holds the moved cells to 1% against B0's DEF.
[frozen]
start = "build/bfw_top/b0/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

# ECO caps against the routed B0 top: 1% added (and 1% moved, in the own count)
[[goal]]
figure = "eco_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 1

# Hardened partitions: their C0 timing views and layouts (the slices' are B0's), and the abstracts of A0, since
# no ECO moves a pin. Each partition's own C0 run must have passed on that layout.
[[macro]]
name = "qr_slice"
lef = "build/qr_slice/qr_slice.lef"
gds = "build/qr_slice/c0/final.gds"
lib = { slow = "build/qr_slice/c0/qr_slice.slow.lib", typical = "build/qr_slice/c0/qr_slice.typical.lib", fast = "build/qr_slice/c0/qr_slice.fast.lib" }
report = "build/signoff/qr_slice.c0/report.json"

[[macro]]
name = "vector_partition"
lef = "build/vector_partition/vector_partition.lef"
gds = "build/vector_partition/c0/final.gds"
lib = { slow = "build/vector_partition/c0/vector_partition.slow.lib", typical = "build/vector_partition/c0/vector_partition.typical.lib", fast = "build/vector_partition/c0/vector_partition.fast.lib" }
report = "build/signoff/vector_partition.c0/report.json"
