include = ["signoff/qr_slice.limits.toml", "signoff/qr_slice.common.toml"]
design = "designs/qr_slice.json"

# B0 layout from the ECO on the routed A0 database. The ECO changes no logic, so synthesis is A0's.
[files]
synth = "build/qr_slice/synth.v"
def = "build/qr_slice/b0/final.def"
gds = "build/qr_slice/b0/final.gds"

# The locked limits hold data slew to 160 ps in a key that no including file can set again, so B0's 110 ps
# stands in the B0 mode constraints, which the electrical check reads, and in the project's own slew checks
# on the B0 layouts.
[[mode]]
name = "func"
sdc = ["constraints/qr_slice.b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qr_slice.b0.shift.sdc"]

# B0 hold uncertainty
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.035]

# The ECO only resizes and buffers the routed A0 level. Its start is A0's DEF, as sign-off's reader refuses the
# layout database's newer schema. No keep holds the macros alone (placement would hold every cell), so the
# project's own ECO count fails on a macro or tap that moves.
[frozen]
start = "build/qr_slice/final.def"
keep = ["clock_tree", "logic", "pins", "pin_order", "outline"]

# ECO caps as shares of the routed A0 level's cells (fill, decap, taps and macros aside), which are the B0
# level's placed cells less those the ECO added, plus those it removed: 4% added and 3% moved.
[[goal]]
figure = "eco_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 4

[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 3
