GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow

# LAYOUT
# The stock flow runs every stage on the place-and-route program, which takes
# OpenROAD's commands and variables.
export OPENROAD_EXE ?= $(shell command -v $(LAYPNR))
export LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SYNTHESIS
export SYNTH_THREADS ?= 4
export SYNTH_EFFORT ?= medium
export SYNTH_DONT_USE ?=
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(GATESYN) --version)
SYNTH_INPUTS := $(SYNTH_SCRIPT) tools/tools.mk

# $(call synthesize,LEVEL,OUT,SDC,SOURCES)
synthesize = $(GATESYN) --run-record $(2)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the level's real build folder with the netlists one level below.
EQUIV_JOB := tools/eqcheck/job.yaml.in
EQUIV_VERSION := $(shell $(EQCHECK) --version)
EQUIV_INPUTS := $(EQUIV_JOB) tools/tools.mk
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
comma := ,
empty :=
space := $(empty) $(empty)
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# With two clocks the control rule is off, so glitches and crossings are
# left to the crossing check of sign-off.
# $(call equivalence,LEVEL,FOLDER,CLOCKS)
equivalence = mkdir -p $(2)/equiv && \
  sed -e "s|@LEVEL@|$(1)|g" -e "s|@LIBS@|$(call quoted,$(EQUIV_LIBS))|" -e "s|@CLOCKS@|$(call quoted,$(3))|" \
      -e "s|@CONTROL_RULE@|$(if $(word 2,$(3)),control_rule: off,)|" $(EQUIV_JOB) > $(2)/equiv/job.yaml && \
  cd $(2) && $(EQCHECK) --config equiv/job.yaml > equiv/equiv.txt 2>&1; \
  status=$$?; tail -n 1 $(2)/equiv/equiv.txt; exit $$status
