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
# Derived in the specification, section Boundary timing. The record bus
# arrives no earlier than 40 ps, and a later entry can only tighten the first,
# so the first allows that minimum.
[[timing.port]]
name = "*"
input_ns = [0.04, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rec_*"
input_ns = [0.04, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "dr_*"
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "csr_*"
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The bench runs the whole design, so the parser's memory needs its model too.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
# The layout swaps the flops for scan flops, stitches the chains and opens
# the clock gates by scan_mode, so both test inputs are held low for the
# comparison and the rewired scan ports are left out.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enable are added after synthesis"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["rec_data[3]", "rec_data[4]", "rec_data[5]", "rec_data[6]", "rec_data[7]"]
reason = "record codes run from 0x00 to 0x05 and the parser drops any other, so the lane decodes the low three bits"

[[allow]]
what = "unread_input"
names = ["rec_line[0]", "rec_line[1]"]
reason = "the two low bits of the line select the lane, which the parser has already done with rec_valid"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the level's two-stage reset synchronizer"
