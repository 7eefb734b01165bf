include = ["signoff/qr_slice.limits.toml", "signoff/qr_slice.common.toml"]
design = "designs/c0/qr_slice.json"

# C0 keeps the slice's B0 layout, copied to its own folder. Its bench is the top bench on the patched RTL.
[files]
synth = "build/qr_slice/synth.v"
def = "build/qr_slice/c0/final.def"
gds = "build/qr_slice/c0/final.gds"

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

[frozen]
start = "build/qr_slice/b0/final.def"
keep = ["clock_tree", "logic", "placement", "pins", "pin_order", "outline"]

# No cell added or moved in the slices
[[goal]]
figure = "eco_added_cells"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_moved_cells"
value = "cells_moved"
max = 0
