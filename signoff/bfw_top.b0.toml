include = ["signoff/bfw_top.limits.toml", "signoff/bfw_top.common.toml", "signoff/bfw_top.supply.toml"]
patience = 4
design = "designs/bfw_top.json"

# B0 layout from the ECO on the routed A0 database. The ECO changes no logic, so synthesis is A0's.
[files]
synth = "build/bfw_top/synth.v"
def = "build/bfw_top/b0/final.def"
gds = "build/bfw_top/b0/final.gds"

# The locked limits hold data slew to 160 ps in a key that no including file can set again, so B0's 110 ps
# stands in the B0 mode constraints, which the electrical check reads, and in the project's own slew checks
# on the B0 layouts.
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

# The ECO only resizes and buffers the routed A0 level. Its start is A0's DEF, as sign-off's reader refuses the
# layout database's newer schema. No keep holds the macros alone (placement would hold every cell), so the
# project's own ECO count fails on a macro or tap that moves.
[frozen]
start = "build/bfw_top/final.def"
keep = ["clock_tree", "logic", "pins", "pin_order", "outline"]

# ECO caps as shares of the routed A0 level's cells (fill, decap, taps and macros aside), which are the B0
# level's placed cells less those the ECO added, plus those it removed: 10% added and 3% moved.
[[goal]]
figure = "eco_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 10

[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 3

# Hardened partitions: their B0 timing views and layouts, and the abstracts of A0, since the ECO moves
# no pin. Each partition's own B0 run must have passed on that layout.
[[macro]]
name = "qr_slice"
lef = "build/qr_slice/qr_slice.lef"
gds = "build/qr_slice/b0/final.gds"
lib = { slow = "build/qr_slice/b0/qr_slice.slow.lib", typical = "build/qr_slice/b0/qr_slice.typical.lib", fast = "build/qr_slice/b0/qr_slice.fast.lib" }
report = "build/signoff/qr_slice.b0/report.json"

[[macro]]
name = "vector_partition"
lef = "build/vector_partition/vector_partition.lef"
gds = "build/vector_partition/b0/final.gds"
lib = { slow = "build/vector_partition/b0/vector_partition.slow.lib", typical = "build/vector_partition/b0/vector_partition.typical.lib", fast = "build/vector_partition/b0/vector_partition.fast.lib" }
report = "build/signoff/vector_partition.b0/report.json"
