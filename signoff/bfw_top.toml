include = ["signoff/bfw_top.limits.toml", "signoff/bfw_top.common.toml", "signoff/bfw_top.supply.toml"]
patience = 4
design = "designs/bfw_top.json"

[files]
synth = "build/bfw_top/synth.v"
def = "build/bfw_top/final.def"
gds = "build/bfw_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfw_top.shift.sdc"]

# Hardened partitions: views from their own layout runs
[[macro]]
name = "qr_slice"
lef = "build/qr_slice/qr_slice.lef"
gds = "build/qr_slice/final.gds"
lib = { slow = "build/qr_slice/qr_slice.slow.lib", typical = "build/qr_slice/qr_slice.typical.lib", fast = "build/qr_slice/qr_slice.fast.lib" }

[[macro]]
name = "vector_partition"
lef = "build/vector_partition/vector_partition.lef"
gds = "build/vector_partition/final.gds"
lib = { slow = "build/vector_partition/vector_partition.slow.lib", typical = "build/vector_partition/vector_partition.typical.lib", fast = "build/vector_partition/vector_partition.fast.lib" }
