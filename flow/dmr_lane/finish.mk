# The clock tree and later stages run on the level's settings and these.
# The placement targets read config.mk alone, so these stay out of the
# earlier stages, whose repairs read some of the same variables.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The tree is bounded in skew and built without the page RAMs, which then get a
# buffer each off the register tree. Its buffers and the clock gates are
# SLVT: a short insertion delay keeps the derates small that come off every
# port path, and gated and free branches then scale alike between corners.
export PRE_CTS_TCL = $(COMMON_DIR)/cts_prepare.tcl
export CTS_ARGS = -max_skew 25 \
  -buf_list "BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL"
export CLOCK_GATE_VT = SL
export MACRO_CLOCK_BUFFER = BUFx6f_ASAP7_75t_SL

# REPAIR BEHIND THE TREE
# The hook reads the constraints again, so that port delays count from the
# tree's mean arrival, and repairs both corners. The page RAMs' own hold time
# of 50 ps is in their Liberty, and the margin covers what sign-off's
# extraction adds.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/cts_repair.tcl
export FLOW_SDC = $(abspath $(LEVEL_DIR)/../../constraints/dmr_lane.func.sdc)
export HOLD_SLACK_MARGIN = 10
# Setup repair keeps the buffers it finds: sign-off wants one at each input,
# and the hold buffers on the input paths would go again
export SKIP_BUFFER_REMOVAL = 1

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_report.tcl

# DETAILED ROUTE
# The router's repair runs on the extracted wires, with margins in ps. Supply
# vias that end under 40 nm from a page RAM's signal pin on its track then
# come out (DRC rule M4.S.2, which the router does not hold). Sign-off's
# extraction reads the drain request inputs about 1.8 ps slower at SS than
# the router's (run F17: router +0.5 ps, sign-off -1.2 ps on dr_req_slot[2]),
# so setup is repaired to 3 ps.
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/route_eco.tcl
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 4

# FINISHING
# The page RAMs have no layout of their own
export GDS_ALLOW_EMPTY = fakeram.*
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_report.tcl
