include = ["signoff/vector_partition.limits.toml", "signoff/vector_partition.common.toml"]
design = "designs/c0/vector_partition.json"

# C0 layout from the port-muting ECO on the routed B0 database. The reference netlist is A0's synthesis with the
# patch's own synthesis joined as the ECO joins it (scripts/c0_patch_netlist.py): a fresh flat synthesis of the
# patched RTL builds the normalizer's unchanged multipliers differently, and the equivalence check then leaves
# 72 of their registers undecided (59 when built like A0's, 72 at patience 4). The rtl check compares the layout
# with the patched RTL itself.
[files]
synth = "build/vector_partition/c0/eco_synth.v"
def = "build/vector_partition/c0/final.def"
gds = "build/vector_partition/c0/final.gds"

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

# The ECO adds logic, so logic is not held. The new row registers of the stacker's read pipeline are new sinks
# of standing clock leaves.
[frozen]
start = "build/vector_partition/b0/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_stacker.row_a_q*", "u_stacker.row_b_q*", "u_stacker.row_c_q*"]
reason = "the stacker's row registers are new in C0; each is clocked from the leaf of the standing register beside it"

# ECO caps against the routed B0 level: 1,000 cells added, repairs included, and 1% moved
[[goal]]
figure = "eco_added_cells"
value = "cells_added"
max = 1000

[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 1
