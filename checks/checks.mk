# PROJECT CHECKS BEYOND SIGN-OFF
# Each reads what the flow left under build/ and fails when a file is missing.

.PHONY: flat-timing flat-timing-b0 check-routed-dmr_lane check-routed-dmr_parser check-top-floorplan vt-share

TOP_RESULTS_A0 := $(abspath $(BUILD))/cribyn_dmr/results/asap7/cribyn_dmr/base
TOP_RESULTS_B0 := $(abspath $(BUILD))/cribyn_dmr-b0/results/asap7/cribyn_dmr-b0/base

# FLAT TIMING
# Setup at the slow corner and hold at the fast one, in both modes, one
# corner a session. The routed top's netlist and SPEF are required. Until the
# top is routed, FLAT_ESTIMATE_FROM=DATABASE stands in the placed top's own
# netlist and wire estimate, which every report line marks.
FLAT_DIR := $(abspath $(BUILD))/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_RESULTS_A0)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS_A0)/6_final.spef
FLAT_ESTIMATE_FROM ?=
flat_top_netlist = $(if $(FLAT_ESTIMATE_FROM),$(FLAT_DIR)/estimate/cribyn_dmr.v,$(abspath $(FLAT_TOP_NETLIST)))
flat_top_spef = $(if $(FLAT_ESTIMATE_FROM),$(FLAT_DIR)/estimate/cribyn_dmr.spef,$(abspath $(FLAT_TOP_SPEF)))
flat_env = FLAT_ROOT=$(CURDIR) FLAT_HANDOFF=$(abspath $(BUILD))/handoff PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  FLAT_THREADS=$(FLOW_CORES)

flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@$(if $(FLAT_ESTIMATE_FROM),echo "flat timing on ESTIMATED TOP WIRES from $(FLAT_ESTIMATE_FROM)" && \
	  $(flat_env) FLAT_ESTIMATE_FROM=$(abspath $(FLAT_ESTIMATE_FROM)) FLAT_ESTIMATE_DIR=$(FLAT_DIR)/estimate \
	  $(OPENROAD_EXE) -no_init -exit checks/flat_estimate.tcl > $(FLAT_DIR)/estimate.log 2>&1 || \
	  { tail -n 5 $(FLAT_DIR)/estimate.log; exit 1; };,true)
	@status=0; \
	for session in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  $(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_DIR)/$${mode}_$$corner.rpt \
	    FLAT_TOP_NETLIST=$(flat_top_netlist) FLAT_TOP_SPEF=$(flat_top_spef) \
	    FLAT_TOP_WIRES=$(if $(FLAT_ESTIMATE_FROM),estimated,extracted) \
	    $(OPENROAD_EXE) -no_init -exit checks/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h '^\(SUMMARY\|BOUNDARY\|RECORD\|FAIL\|flat timing\)' $(FLAT_DIR)/$${mode}_$$corner.log \
	    || { echo "FAIL no result in $(FLAT_DIR)/$${mode}_$$corner.log"; status=1; }; \
	done; \
	exit $$status

# B0 from its own routed netlist and SPEF, reported in a folder of its own
flat-timing-b0:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(abspath $(BUILD))/flat_timing-b0 \
	  FLAT_TOP_NETLIST=$(TOP_RESULTS_B0)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS_B0)/6_final.spef

# ROUTED PARTITIONS
# The floorplan check again on the routed DEF: utilization, macros, taps,
# pins and chains after the clock tree, repairs and fill
define routed_check
check-routed-$(1):
	$$(call flow_make,$(1)) run OPENROAD_EXE=$$(FLOW_VIEWER) CHECK_DEF=$(call flow_results,$(1))/6_final.def \
	  RUN_SCRIPT=$(abspath checks/floorplan_check.tcl) RUN_LOG_NAME_STEM=routed_floorplan_check
endef
$(foreach level,dmr_lane dmr_parser,$(eval $(call routed_check,$(level))))

# TOP FLOORPLAN
# Channels, pin edges and the B0 strip, on the DEFs of both outlines
check-top-floorplan:
	python3 checks/top_floorplan.py --a0 $(TOP_RESULTS_A0)/3_place.def --b0 $(TOP_RESULTS_B0)/3_place.def

# SLVT SHARE
# Each routed partition and the top's final netlist, the lane counted once
# for each instance
VT_TOP_NETLIST ?= $(TOP_RESULTS_A0)/6_final.v
vt-share:
	python3 checks/vt_share.py dmr_lane=$(BUILD)/handoff/dmr_lane/dmr_lane.v \
	  dmr_parser=$(BUILD)/handoff/dmr_parser/dmr_parser.v cribyn_dmr=$(VT_TOP_NETLIST)

# TOP IR DROP
# The top's grid from its M7 supply pins to each partition's pin shapes, with
# the partition's current spread along them, plus the partition's own drop
# from its sign-off report. It stands in for the sign-off IR check at the
# top, which loads a hardened block at one line through its centre.
.PHONY: check-top-ir check-top-ir-cases
TOP_IR_DEF ?= $(BUILD)/cribyn_dmr/final/cribyn_dmr.def
TOP_IR_REPORTS ?= $(BUILD)/signoff
check-top-ir:
	python3 checks/top_ir.py --def $(TOP_IR_DEF) \
	  --lane-lef $(BUILD)/dmr_lane/views/dmr_lane.lef --parser-lef $(BUILD)/dmr_parser/views/dmr_parser.lef \
	  --lane-report $(TOP_IR_REPORTS)/dmr_lane/report.json --parser-report $(TOP_IR_REPORTS)/dmr_parser/report.json \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl

check-top-ir-cases:
	python3 tests/cases/top_ir/run_cases.py

# TOP CELLS' IR DROP
# The worst static drop at the top's own cell pins, read from the voltages
# that the sign-off IR check solved (its ir folder), with the hardened
# partitions' pins left out: the command's top figure is set by those, which
# it loads at one node each, and so never shows the top's cells.
.PHONY: check-cell-ir check-cell-ir-cases
CELL_IR_DIR ?= $(BUILD)/signoff/cribyn_dmr/ir
CELL_IR_BLOCKS := u_lane0 u_lane1 u_lane2 u_lane3 u_parser
check-cell-ir:
	python3 checks/cell_ir.py --ir-dir $(CELL_IR_DIR) $(addprefix --block ,$(CELL_IR_BLOCKS))

# Each bad case must fail with its message; the good case must pass.
check-cell-ir-cases:
	python3 checks/cell_ir.py --ir-dir tests/cases/cell_ir/good --block u_lane0
	python3 checks/cell_ir.py --ir-dir tests/cases/cell_ir/over_limit --block u_lane0 | grep -q '^FAIL VDD: 2.857%'
	python3 checks/cell_ir.py --ir-dir tests/cases/cell_ir/bad_line --block u_lane0 | grep -q 'fields, expected 6'
	python3 checks/cell_ir.py --ir-dir tests/cases/cell_ir/blocks_only --block u_lane0 | grep -q 'no cell pins outside'
