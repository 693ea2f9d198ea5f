include = "signoff/dmr_parser.limits.toml"
design = "designs/dmr_parser.json"
# Reading the RTL twice took past its time-out beside other runs.
patience = 2

[files]
synth = "build/dmr_parser/synth/dmr_parser.v"
def = "build/dmr_parser/final/dmr_parser.def"
gds = "build/dmr_parser/final/dmr_parser.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmr_parser.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmr_parser.shift.sdc"]

# PORT BUDGETS
# Derived in the specification, section Boundary timing.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "rec_*"
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "pg_*"
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "csr_*"
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# The bench runs the whole design, so the lanes' memory needs its model too.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
# The layout swaps the flops for scan flops, stitches the chains and opens
# the clock gates by scan_mode, so both test inputs are held low for the
# comparison and the rewired scan ports are left out.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enable are added after synthesis"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the level's two-stage reset synchronizer"
