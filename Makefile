# Cribyn-DMR build: synthesis of each level from the committed sources.

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build
LEVELS := dmr_lane dmr_parser cribyn_dmr
CLOCKS_dmr_lane := clk
CLOCKS_dmr_parser := clk
CLOCKS_cribyn_dmr := clk hclk

.PHONY: all synth equiv $(foreach level,$(LEVELS),synth-$(level) equiv-$(level)) FORCE

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include checks/checks.mk

all: synth

# SOURCES
COMMON_RTL := rtl/dmr_pkg.sv $(wildcard rtl/dmr_reset_sync.sv rtl/dmr_sync2.sv rtl/dmr_clock_gate.sv)
RTL_dmr_lane := $(COMMON_RTL) rtl/dmr_lane.sv $(sort $(wildcard rtl/dmr_lane_*.sv rtl/dmr_page_ram.sv))
RTL_dmr_parser := $(COMMON_RTL) rtl/dmr_parser.sv $(sort $(wildcard rtl/dmr_parser_*.sv rtl/dmr_beat_ram.sv))
RTL_cribyn_dmr := $(COMMON_RTL) rtl/cribyn_dmr.sv $(sort $(wildcard rtl/dmr_top_*.sv)) rtl/dmr_parser.sv rtl/dmr_lane.sv
SDC_FILES = constraints/$(1).func.sdc constraints/$(1).sdc constraints/common.sdc

# STAMPS
# A stamp holds the hashes of a stage's inputs and its settings, and is
# rewritten only when they change, so a stage reruns on content, not dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(2); echo "$(1)" | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
define synth_level
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	$$(call stamp,$$(SYNTH_VERSION) $$(SYNTH_THREADS) $$(SYNTH_EFFORT) $$(SYNTH_DONT_USE) $$(RTL_$(1)),$$(RTL_$(1)) $$(call SDC_FILES,$(1)) $$(SYNTH_INPUTS))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	@echo "synthesis of $(1)"
	@rm -rf $$(@D)/stages $$(@D)/reference
	@$$(call synthesize,$(1),$$(@D),constraints/$(1).func.sdc,$$(RTL_$(1)))
	@tail -n 3 $$(@D)/cells.txt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# EQUIVALENCE
$(BUILD)/$(1)/equiv/inputs.sha256: $(BUILD)/$(1)/synth/$(1).v FORCE
	$$(call stamp,$$(EQUIV_VERSION) $$(CLOCKS_$(1)),$$(BUILD)/$(1)/synth/$(1).v $$(BUILD)/$(1)/synth/reference/$(1).v $$(EQUIV_INPUTS))

$(BUILD)/$(1)/equiv/report.json: $(BUILD)/$(1)/equiv/inputs.sha256
	@echo "equivalence of $(1)"
	@$$(call equivalence,$(1),$$(realpath $(BUILD))/$(1),$$(CLOCKS_$(1)))

equiv-$(1): $(BUILD)/$(1)/equiv/report.json
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

synth: $(addprefix synth-,$(LEVELS))

equiv: $(addprefix equiv-,$(LEVELS))

FORCE:

# PROTOCOL MODELS
# Outside CI: about four minutes on four threads.
.PHONY: model
model:
	MODEL_WORK=$(BUILD)/model model/run.sh

# CI STEPS
# The lane through placement, its placed netlist proved against the RTL, and
# the floorplan and scan targets held to the placed design.
.PHONY: ci gpl-dmr_lane equiv-place-dmr_lane check-floorplan-dmr_lane
ci:
	checks/ci.sh

# FULL SIGN-OFF
# Every level rebuilt and signed off, with the own checks; outside CI.
.PHONY: signoff
signoff:
	checks/signoff.sh

gpl-dmr_lane: netlist-dmr_lane

equiv-place-dmr_lane: netlist-dmr_lane
	@echo "equivalence of the placed dmr_lane"
	@$(call equivalence_placed,dmr_lane,$(realpath $(BUILD))/dmr_lane,$(CLOCKS_dmr_lane),$(RTL_dmr_lane),$(realpath $(BUILD))/dmr_lane/place/dmr_lane.v)

check-floorplan-dmr_lane: check-dmr_lane
