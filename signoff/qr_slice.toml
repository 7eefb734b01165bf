include = ["signoff/qr_slice.limits.toml", "signoff/qr_slice.common.toml"]
design = "designs/qr_slice.json"

[files]
synth = "build/qr_slice/synth.v"
def = "build/qr_slice/final.def"
gds = "build/qr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qr_slice.shift.sdc"]
