include = "signoff/cribyn_dmr.limits.toml"
design = "design.json"

[files]
synth = "build/cribyn_dmr/synth/cribyn_dmr.v"
def = "build/cribyn_dmr/final/cribyn_dmr.def"
gds = "build/cribyn_dmr/final/cribyn_dmr.gds"

[[mode]]
name = "func"
sdc = ["constraints/cribyn_dmr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cribyn_dmr.shift.sdc"]

# PORT BUDGETS
# The interfaces' budgets are the specification's; this entry gives the
# scan, clock and reset pins a driver and a load.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# HARDENED PARTITIONS AND MEMORIES
# The partitions get their LEF, GDS and Liberty here once they are routed;
# until then the early run takes their RTL ports and no arcs.
[[macro]]
name = "dmr_lane"

[[macro]]
name = "dmr_parser"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
