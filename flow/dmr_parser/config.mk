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

# FLOORPLAN
# Cells at their scan twins' area, taps and the four beat RAMs fill 46% of
# the core. The core is as tall as the lane's, so that the parser fits the
# top's lower leg beside L0, and core_size.tcl gives the width from the
# synthesized netlist.
export DIE_AREA = 0 0 143.532 115.020
export CORE_AREA = 0.540 0.540 142.992 114.480
export CORE_TARGET_UTIL = 0.46
export CORE_ASPECT_RATIO = 0.800
export CORE_HEIGHT = 113.940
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
# Outputs come straight from flops within a 120 ps budget, so only the
# inputs get port buffers
export BUFFER_PORTS_ARGS = -inputs
export PLACE_DENSITY_LB_ADDON = 0.15

# CHECKS
# Constraints, legality, macros and supply, after detailed placement
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_checks.tcl
