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

# port drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
