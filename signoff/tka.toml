# tka sign-off configuration

include = "signoff/tka.limits.toml"
design = "design.json"

[files]
synth = "build/tka/synth.v"
def = "build/tka/final.def"
gds = "build/tka/final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/tka_func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/tka_shift.sdc"]

# key buffers
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# representative-index buffers and candidate banks
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
