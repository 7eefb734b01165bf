include = "signoff/bfw_top.limits.toml"
design = "designs/bfw_top.json"
patience = 4

[files]
synth = "build/bfw_top/synth.v"
def = "build/bfw_top/final.def"
gds = "build/bfw_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/bfw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfw_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location in the layout flow"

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
