include = "signoff/iau.limits.toml"
design = "design.json"

[files]
synth = "build/synth/iau.v"
def = "build/flow/final/iau.def"
gds = "build/flow/final/iau.gds"

[[mode]]
name = "func"
sdc = ["constraints/iau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iau_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]
