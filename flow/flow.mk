# SETTINGS
# OPENROAD_EXE, the layout program, is set in tools/tools.mk.
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_VIEWER ?= openroad
BUILD ?= build
FLOW_LEVELS := dmr_lane dmr_parser

.PHONY: $(foreach step,place reports image check ir abstract size netlist final views handoff,$(addprefix $(step)-,$(FLOW_LEVELS))) \
  check-cases-dmr_lane

flow_work = $(abspath $(BUILD)/$(1)/flow)
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# $(call flow_make,LEVEL) runs the stock flow on a level. The netlist and SDC
# are made here, so make must not rebuild them through synthesis. The clock
# tree and later stages take flow_make_late, whose settings include the
# level's own.
flow_make = $(call flow_make_config,$(1),$(abspath flow/$(1)/config.mk))
flow_make_config = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(2) WORK_HOME=$(call flow_work,$(1)) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc
flow_make_late = $(call flow_make_config,$(1),$(abspath flow/$(1)/finish.mk))

define flow_level
FLOW_NETLIST_$(1) ?= $(BUILD)/$(1)/synth/$(1).v

# INPUTS
# Make is told to take these two as given, so a new netlist or SDC clears the
# stages built from the old one. The stock flow does not follow its hooks, so
# a change in the level's scripts or settings clears them too: those of the
# clock tree and later stages clear only these stages.
FLOW_LATE_$(1) := flow/$(1)/finish.mk $$(wildcard flow/common/cts_*.tcl flow/common/route_*.tcl \
  flow/common/final_*.tcl flow/common/stage_report.tcl)

$(call flow_work,$(1))/scripts.sha256: FORCE
	$$(call stamp,$(1),$$(filter-out $$(FLOW_LATE_$(1)) flow/common/views.tcl,$$(wildcard flow/$(1)/* flow/common/*)))

$(call flow_work,$(1))/late_scripts.sha256: FORCE
	$$(call stamp,$(1),$$(FLOW_LATE_$(1)))

$(call flow_work,$(1))/late_scripts.cleared: $(call flow_work,$(1))/late_scripts.sha256
	rm -f $(call flow_results,$(1))/4_* $(call flow_results,$(1))/5_* $(call flow_results,$(1))/6_*
	touch $$@

$(call flow_results,$(1))/1_2_yosys.v: $$(FLOW_NETLIST_$(1)) $(call flow_work,$(1))/scripts.sha256
	mkdir -p $$(@D)
	rm -f $$(@D)/1_synth.* $$(@D)/2_* $$(@D)/3_*
	cp $$< $$@

# A warning while the constraints are read stops the flow.
$(call flow_results,$(1))/1_2_yosys.sdc: constraints/$(1).func.sdc constraints/$(1).sdc constraints/common.sdc \
  flow/common/strict_sdc.tcl
	mkdir -p $$(@D)
	rm -f $$(@D)/1_synth.* $$(@D)/2_* $$(@D)/3_*
	printf 'source %s\nread_strict_sdc %s\n' $(abspath flow/common/strict_sdc.tcl) \
	  $(abspath constraints/$(1).func.sdc) > $$@

$(call flow_results,$(1))/3_place_views.sdc: $(call flow_results,$(1))/1_2_yosys.sdc
	cp $$< $$@

# PLACEMENT
size-$(1): $(call flow_results,$(1))/1_2_yosys.v $(call flow_results,$(1))/1_2_yosys.sdc
	$$(call flow_make,$(1)) synth
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(abspath flow/common/core_size.tcl) RUN_LOG_NAME_STEM=core_size

place-$(1): $(call flow_results,$(1))/1_2_yosys.v $(call flow_results,$(1))/1_2_yosys.sdc
	$$(call flow_make,$(1)) place

reports-$(1): place-$(1)
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(abspath flow/common/place_report.tcl) RUN_LOG_NAME_STEM=place_report

image-$(1): reports-$(1)
	QT_QPA_PLATFORM=offscreen $$(call flow_make,$(1)) run OPENROAD_EXE=$$(FLOW_VIEWER) \
	  RUN_SCRIPT=$(abspath flow/common/image.tcl) RUN_LOG_NAME_STEM=image

check-$(1): reports-$(1)
	$$(call flow_make,$(1)) run OPENROAD_EXE=$$(FLOW_VIEWER) CHECK_DEF=$(call flow_results,$(1))/3_place.def \
	  RUN_SCRIPT=$(abspath checks/floorplan_check.tcl) RUN_LOG_NAME_STEM=floorplan_check

# PLACED NETLIST AND DEF
# Verilog without the physical-only cells, for equivalence, and the DEF for
# the early sign-off
netlist-$(1): place-$(1)
	mkdir -p $(BUILD)/$(1)/place
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(abspath flow/common/write_netlist.tcl) \
	  NETLIST_DIR=$(abspath $(BUILD)/$(1)/place) RUN_LOG_NAME_STEM=netlist

ir-$(1): place-$(1)
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(abspath flow/common/ir_report.tcl) RUN_LOG_NAME_STEM=place_ir

# EARLY VIEWS
# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output times.
abstract-$(1): place-$(1) $(call flow_results,$(1))/3_place_views.sdc
	$$(foreach corner,slow fast,$$(call flow_make,$(1)) run CORNERS=$$(corner) \
	  ABSTRACT_DIR=$(abspath $(BUILD)/$(1)/abstract) RUN_SCRIPT=$(abspath flow/common/abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_$$(corner) &&) true

# CLOCK TREE, ROUTING AND GDS
# The DEF and GDS for sign-off are copies of the flow's final ones.
final-$(1): place-$(1) $(call flow_work,$(1))/late_scripts.cleared
	$$(call flow_make_late,$(1)) finish
	mkdir -p $(BUILD)/$(1)/final
	cp $(call flow_results,$(1))/6_final.def $(BUILD)/$(1)/final/$(1).def
	cp $(call flow_results,$(1))/6_final.gds $(BUILD)/$(1)/final/$(1).gds

# VIEWS OF THE ROUTED BLOCK
# The abstract and one timing model a corner, each corner in a session of its
# own, from the constraints without port drivers. The typical view serves the
# top's power figure; the level's settings name no typical libraries.
views-$(1): final-$(1) $(call flow_results,$(1))/3_place_views.sdc
	$$(foreach corner,slow fast typical,$$(call flow_make_late,$(1)) run CORNERS=$$(corner) \
	  'TYPICAL_LIB_FILES=$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
	  VIEWS_DIR=$(abspath $(BUILD)/$(1)/views) RUN_SCRIPT=$(abspath flow/common/views.tcl) \
	  RUN_LOG_NAME_STEM=views_$$(corner) &&) true

# HAND-OFF VIEWS
# What the top and the chip need of a routed level, in one folder: GDS, LEF,
# Liberty per corner, netlist, SPEF and the functional SDC.
handoff-$(1): views-$(1)
	mkdir -p $(BUILD)/handoff/$(1)
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib \
	  $(BUILD)/$(1)/views/$(1)_fast.lib $(BUILD)/$(1)/views/$(1)_typical.lib $(BUILD)/handoff/$(1)/
	cp $(call flow_results,$(1))/6_final.v $(BUILD)/handoff/$(1)/$(1).v
	cp $(call flow_results,$(1))/6_final.spef $(BUILD)/handoff/$(1)/$(1).spef
	cp constraints/$(1).func.sdc constraints/$(1).sdc constraints/common.sdc $(BUILD)/handoff/$(1)/
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# CHECK CASES
# The floorplan check must fail on a flipped page RAM and on a top layer above
# the lane's locked one. The placement checks must fail on a constraint that
# matches nothing, an unconstrained endpoint, overlapping macros and a macro
# off its supply.
LANE_CASES := $(call flow_work,dmr_lane)/cases
PLACE_CASES := unmatched_sdc:FLW-0940 unconstrained_endpoint:FLW-0941 macro_overlap:DPL-0033 supply_open:FLW-0941

check-cases-dmr_lane: reports-dmr_lane
	mkdir -p $(LANE_CASES)
	$(foreach case,$(PLACE_CASES),! $(call flow_make,dmr_lane) run PLACE_CASE=$(word 1,$(subst :, ,$(case))) \
	  RUN_SCRIPT=$(abspath flow/common/place_check_cases.tcl) RUN_LOG_NAME_STEM=case_$(word 1,$(subst :, ,$(case))) \
	  > $(LANE_CASES)/$(word 1,$(subst :, ,$(case))).log 2>&1 && \
	  grep "$(word 2,$(subst :, ,$(case)))" $(LANE_CASES)/$(word 1,$(subst :, ,$(case))).log &&) true
	sed -f tests/cases/dmr_lane_macro_flipped.sed $(call flow_results,dmr_lane)/3_place.def > $(LANE_CASES)/macro_flipped.def
	! $(call flow_make,dmr_lane) run OPENROAD_EXE=$(FLOW_VIEWER) CHECK_DEF=$(LANE_CASES)/macro_flipped.def \
	  RUN_SCRIPT=$(abspath checks/floorplan_check.tcl) RUN_LOG_NAME_STEM=case_macro_flipped > $(LANE_CASES)/macro_flipped.log 2>&1
	grep "FAIL .*faces its pins away from the logic" $(LANE_CASES)/macro_flipped.log
	! $(call flow_make_config,dmr_lane,$(abspath tests/cases/dmr_lane_top_layer_m6.mk)) run OPENROAD_EXE=$(FLOW_VIEWER) \
	  CHECK_DEF=$(call flow_results,dmr_lane)/3_place.def RUN_SCRIPT=$(abspath checks/floorplan_check.tcl) \
	  RUN_LOG_NAME_STEM=case_top_layer > $(LANE_CASES)/top_layer.log 2>&1
	grep "FAIL MAX_ROUTING_LAYER is M6" $(LANE_CASES)/top_layer.log
