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
# The top's ECO stage sources this hook, which holds the router's own repair
# on extracted wires.
export ROUTED_REPAIR_HOOK := $(abspath tools/hooks/routed_repair.tcl)
# Settings of the router's repair that the top's repair stages source first.
export REPAIR_SETTINGS_HOOK := $(abspath tools/hooks/repair_settings.tcl)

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

# EQUIVALENCE OF A PLACED NETLIST
# The placed netlist has scan flops, stitched chains and clock gates opened by
# scan_mode, so it is compared in functional mode with both test inputs held
# at 0. Its scan outputs are rewired chains that the RTL lacks, so they are
# taken off the reference and turned into plain wires in a copy of the netlist.
# The checker compares the outputs that both sides have, so the port lists
# are compared first.
port_list = perl -ne 'print "$$1 $$3\n" if /^\s*(input|output)\s+(\[[^\]]*\]\s*)?(\w+)\s*;/' $(1) | sort
# $(call equivalence_placed,LEVEL,FOLDER,CLOCKS,RTL,NETLIST)
equivalence_placed = rm -rf $(2)/place_equiv && mkdir -p $(2)/place_equiv/netlist && \
  $(GATESYN) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
      -o $(2)/place_equiv/netlist/reference.v $(4) > $(2)/place_equiv/reference.log 2>&1 && \
  perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput(\s+\[[^\]]*\])?\s+scan_out;/wire$$1 scan_out;/' $(5) \
      > $(2)/place_equiv/netlist/$(1).v && \
  printf '%s\n' "input_paths:" \
      "  - ['netlist/reference.v', 'netlist/reference.v.boxes']" \
      "  - ['netlist/$(1).v', 'netlist/reference.v.boxes']" \
      "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
      "liberty_files: [$(call quoted,$(EQUIV_LIBS))]" \
      "mode: replace" "golden_x: free" "coarse_cells: true" \
      "clock: [$(call quoted,$(3))]" $(if $(word 2,$(3)),"control_rule: off",) \
      "constants: {scan_en: 0, scan_mode: 0}" \
      "report_json: 'report.json'" "log_file: 'equiv.log'" "threads: 4" "budget_wall_s: 1800" \
      > $(2)/place_equiv/job.yaml && \
  $(call port_list,$(2)/place_equiv/netlist/reference.v) > $(2)/place_equiv/ports_reference.txt && \
  $(call port_list,$(2)/place_equiv/netlist/$(1).v) > $(2)/place_equiv/ports_netlist.txt && \
  { diff $(2)/place_equiv/ports_reference.txt $(2)/place_equiv/ports_netlist.txt || \
    { echo "ports differ between the RTL and the placed netlist"; exit 1; }; } && \
  cd $(2)/place_equiv && $(EQCHECK) --config job.yaml > equiv.txt 2>&1; \
  status=$$?; tail -n 1 $(2)/place_equiv/equiv.txt; exit $$status

# ONE BENCH RUN BY HAND
# make bench BENCH_TEST=NAME runs one testbench run in poppy and fails unless
# its log ends in BENCH PASS (poppy exits 0 on a failing bench).
BENCH_TEST ?= workload
.PHONY: bench
bench:
	@mkdir -p $(BUILD)/bench
	@python3 -c "import glob, json; d = json.load(open('design.json')); \
	  print('\n'.join(d['files'] + d['bench']['files'] + sorted(glob.glob('tb/models/*.sv'))))" > $(BUILD)/bench/files.f
	@poppy sim -f $(BUILD)/bench/files.f --top dmr_tb +test=$(BENCH_TEST) > $(BUILD)/bench/$(BENCH_TEST).log 2>&1; \
	  grep -h '^FIGURE\|^SUMMARY\|^BENCH\|ERROR' $(BUILD)/bench/$(BENCH_TEST).log; \
	  tail -n 1 $(BUILD)/bench/$(BENCH_TEST).log | grep -q '^BENCH PASS'
