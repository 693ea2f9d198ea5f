# The clock tree and later stages run on the top's settings and these.
# Placement reads config.mk alone, since its repairs read some of the same
# variables.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CORNERS
# Hold is repaired at the fast corner, with the partitions' fast views.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/dmr_lane/views/dmr_lane_slow.lib \
                        $(PARTITION_VIEWS)/dmr_parser/views/dmr_parser_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/dmr_lane/views/dmr_lane_fast.lib \
                        $(PARTITION_VIEWS)/dmr_parser/views/dmr_parser_fast.lib

# CLOCK TREE
# Bounded in skew, on SLVT buffers and gates like the partitions' trees. The
# partitions' clock pins stay on the tree, which balances them by the
# insertion delays of their views.
export PRE_CTS_TCL = $(CRIBYN_FLOW)/cts_prepare.tcl
export CTS_ARGS = -max_skew 25 \
  -buf_list "BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL"
export CLOCK_GATE_VT = SL

# REPAIR BEHIND THE TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CRIBYN_FLOW)/cts_repair.tcl
export FLOW_SDC = $(CRIBYN_ROOT)/constraints/cribyn_dmr.func.sdc
# Hold is repaired to 2 ps past the constraints, which hold the clock's 10 ps
# hold uncertainty already. At 10 ps (to T20) most of the top's hold cells
# padded scan shift hops that met hold by 0 to 10 ps: 7,414 at the tree and
# 11,296 after the ECO, in the trunk that overflowed.
export HOLD_SLACK_MARGIN = 2
export SKIP_BUFFER_REMOVAL = 1

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(CRIBYN_ROOT)/flow/common/route_report.tcl

# ECO ON THE ROUTED TOP
# eco.tcl mends the last setup and hold misses on extracted wires, aiming a
# few ps past sign-off's bar (ps). At 2 ps for hold, T21 held by 2.2 ps in
# the flow and by 0.5 ps at sign-off. At 6 ps the A0 record bus took 453.5 ps
# against its 450 ps budget (T24), so A0 keeps 4 ps; B0 sets its own.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 4

# FINISHING
# The partitions' routed GDS are merged in; their page and beat RAMs have no
# layout of their own.
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/dmr_lane/final/dmr_lane.gds \
                        $(PARTITION_VIEWS)/dmr_parser/final/dmr_parser.gds
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(CRIBYN_ROOT)/flow/common/final_report.tcl
