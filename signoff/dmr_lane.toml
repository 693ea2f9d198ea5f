include = "signoff/dmr_lane.limits.toml"
design = "designs/dmr_lane.json"

[files]
synth = "build/dmr_lane/synth/dmr_lane.v"
def = "build/dmr_lane/final/dmr_lane.def"
gds = "build/dmr_lane/final/dmr_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmr_lane.shift.sdc"]

# PORT BUDGETS
# Derived in the specification, section Boundary timing.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rec_*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "dr_*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "csr_*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The bench runs the whole design, so the parser's memory needs its model too.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
