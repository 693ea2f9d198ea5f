# B0: the same design, limits and partitions as A0 (signoff/cribyn_dmr.toml), on
# the outline that cedes the strip; only the layout differs.
include = "signoff/cribyn_dmr.limits.toml"
design = "design.json"
# The top's DRC and the partitions' merged GDS take several times a block's run.
patience = 3

[files]
synth = "build/cribyn_dmr/synth/cribyn_dmr.v"
def = "build/cribyn_dmr-b0/final/cribyn_dmr.def"
gds = "build/cribyn_dmr-b0/final/cribyn_dmr.gds"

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
# written in a session of its own. Each copy's power comes from the
# partition's own whole run.
[[macro]]
name = "dmr_lane"
lef = "build/dmr_lane/views/dmr_lane.lef"
gds = "build/dmr_lane/final/dmr_lane.gds"
lib = { slow = "build/dmr_lane/views/dmr_lane_slow.lib", fast = "build/dmr_lane/views/dmr_lane_fast.lib", typical = "build/dmr_lane/views/dmr_lane_typical.lib" }
report = "build/signoff/dmr_lane/report.json"

[[macro]]
name = "dmr_parser"
lef = "build/dmr_parser/views/dmr_parser.lef"
gds = "build/dmr_parser/final/dmr_parser.gds"
lib = { slow = "build/dmr_parser/views/dmr_parser_slow.lib", fast = "build/dmr_parser/views/dmr_parser_fast.lib", typical = "build/dmr_parser/views/dmr_parser_typical.lib" }
report = "build/signoff/dmr_parser/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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
names = ["ahb_htrans[0]"]
reason = "the slave starts a transfer on NONSEQ and SEQ, which htrans[1] alone marks; BUSY gets the zero-wait OKAY of IDLE"

# CORE AND FABRIC CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_csr.acknowledge", "u_core_reset.stage[1]"]
reason = "four-phase request and acknowledge between hclk and clk, and the core's reset state into hclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_index", "u_ahb.hold_wdata", "u_ahb.hold_write"]
reason = "held on hclk from the request's rise until the acknowledge falls; clk reads them only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data"]
reason = "held on clk while the acknowledge is high; hclk loads ahb_hrdata only behind its synchronized acknowledge"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the top's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the fabric's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n", "u_parser.rst_n"]
modes = ["func"]
reason = "each partition releases its reset through its own two-stage synchronizer, which its own sign-off judges"

# SCAN
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in", "u_parser.scan_in"]
modes = ["func"]
reason = "scan data moves only in shift mode; in function scan_en is 0 and no flop takes it"
