CRIBYN_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CRIBYN_ROOT := $(abspath $(CRIBYN_FLOW)/../..)
CRIBYN_BUILD ?= $(CRIBYN_ROOT)/build

# DESIGN
export DESIGN_NAME = cribyn_dmr
export DESIGN_NICKNAME ?= cribyn_dmr
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(CRIBYN_BUILD)/cribyn_dmr/synth/cribyn_dmr.v
# The constraints source their neighbours by their own path, so the flow reads a one-line
# stub that sources them where they stand (top.mk writes it).
export SDC_FILE ?= $(WORK_HOME)/cribyn_dmr.sdc

# HARDENED PARTITIONS
PARTITION_VIEWS ?= $(CRIBYN_BUILD)
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/dmr_lane/views/dmr_lane.lef \
                         $(PARTITION_VIEWS)/dmr_parser/views/dmr_parser.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/dmr_lane/views/dmr_lane_slow.lib \
                         $(PARTITION_VIEWS)/dmr_parser/views/dmr_parser_slow.lib

# WIRE ESTIMATE
export LAYER_PARASITICS_FILE = $(CRIBYN_FLOW)/wire_rc.tcl

# LIBRARIES
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# FLOORPLAN
# The die, partitions, rows and pins are derived from the partitions' sizes in plan.tcl.
export PRE_FLOORPLAN_TCL = $(CRIBYN_FLOW)/plan.tcl
export FOOTPRINT_TCL = $(CRIBYN_FLOW)/floorplan.tcl
# Every flop gets its scan twin once the floorplan stands; the chains are
# stitched by location after global placement.
export POST_FLOORPLAN_TCL = $(CRIBYN_FLOW)/scan_swap.tcl
export FASTROUTE_TCL = $(CRIBYN_FLOW)/bus.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(CRIBYN_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CRIBYN_FLOW)/pdn_band.tcl

# PLACEMENT
export PLACE_DENSITY = 0.75
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# The placer's own early buffering is not kept: it placed some 9,000 buffers
# while the cells were still heaped, most of them in the trunk (T8).
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(CRIBYN_FLOW)/place_prepare.tcl
export POST_GLOBAL_PLACE_TCL = $(CRIBYN_FLOW)/post_place.tcl
# The stock repair after placement does not set the list of cells not to use.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(CRIBYN_FLOW)/../common/dont_use.tcl

# CLOCK TREE
# Timing repair waits until the tree is balanced against the partitions' insertion delays;
# before that, hold repair at the partition pins fills the strip and the trunk with buffers.
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(CRIBYN_FLOW)/bus.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# RUN
export NUM_CORES ?= 4
export SKIP_REPORT_METRICS ?= 1
