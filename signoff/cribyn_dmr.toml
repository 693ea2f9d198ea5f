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
# The routed partitions' LEF, GDS and one Liberty view a corner, each view
# written in a session of its own
[[macro]]
name = "dmr_lane"
lef = "build/dmr_lane/views/dmr_lane.lef"
gds = "build/dmr_lane/final/dmr_lane.gds"
lib = { slow = "build/dmr_lane/views/dmr_lane_slow.lib", fast = "build/dmr_lane/views/dmr_lane_fast.lib", typical = "build/dmr_lane/views/dmr_lane_typical.lib" }

[[macro]]
name = "dmr_parser"
lef = "build/dmr_parser/views/dmr_parser.lef"
gds = "build/dmr_parser/final/dmr_parser.gds"
lib = { slow = "build/dmr_parser/views/dmr_parser_slow.lib", fast = "build/dmr_parser/views/dmr_parser_fast.lib", typical = "build/dmr_parser/views/dmr_parser_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
