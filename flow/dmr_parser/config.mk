# LEVEL
export PLATFORM = asap7
export DESIGN_NAME = dmr_parser
export DESIGN_NICKNAME = dmr_parser
LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)

# LIBRARIES AND CORNERS
# Synthesis maps to three flavours, RVT first for flops, taps and ties.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CELLS KEPT OUT
# The stock floorplan and post-placement repairs do not set the list of cells not to use.
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_DIR)/dont_use.tcl

# FLOORPLAN
# The clock tree, hold buffers and repairs add about 7% to the cells, taps and
# RAMs that the outline is sized for (44.5% routed in an outline sized at
# 41.5%), so the outline is sized at 43% to route at the 46% target.
export CORE_TARGET_UTIL = 0.43
# The lane's core height, so that the parser and L0 line up in the top's
# lower leg
export CORE_HEIGHT = 118.260
# From core_size.tcl at 43% and that height: 39,272 cells at their scan
# twins' area (6,637.5 um2), 3,942 taps and the four beat RAMs (936.3 um2),
# with a margin of two rows
export DIE_AREA = 0 0 152.280 119.340
export CORE_AREA = 0.540 0.540 151.740 118.800
export CORE_ASPECT_RATIO = 0.800
export CORE_EDGE_MARGIN = 0.540
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export SCAN_EXCLUDE = *reset_sync*

# MACROS, TAPS AND GRID
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_DIR)/pdn_check.tcl
export IR_MACRO_POWER = 0.002

# PINS AND ROUTING LAYERS
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Outputs come straight from flops within a 170 ps budget, so only the
# inputs get port buffers
export BUFFER_PORTS_ARGS = -inputs
export PLACE_DENSITY_LB_ADDON = 0.15

# CHECKS
# Constraints, legality, macros and supply, after detailed placement
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_checks.tcl
