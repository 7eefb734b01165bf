include = ["signoff/vector_partition.limits.toml", "signoff/vector_partition.common.toml"]
design = "designs/vector_partition.json"

[files]
synth = "build/vector_partition/synth.v"
def = "build/vector_partition/final.def"
gds = "build/vector_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vector_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vector_partition.shift.sdc"]
