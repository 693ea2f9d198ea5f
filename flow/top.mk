# STOCK FLOW
# The layout program comes from the tool layer as OPENROAD_EXE.
# The cell list matches the partitions' (flow.mk).
TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=4 DONT_USE_CELLS="$(FLOW_DONT_USE)"

top_results = $(CURDIR)/build/$(1)/results/asap7/$(1)/base

# The clock tree and later stages read finish.mk, which adds their settings.
TOP_FINISH_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/finish.mk WORK_HOME=$(CURDIR)/build/$(1) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=4 DONT_USE_CELLS="$(FLOW_DONT_USE)"

build/cribyn_dmr/cribyn_dmr.sdc build/cribyn_dmr-b0/cribyn_dmr.sdc: constraints/cribyn_dmr.func.sdc
	mkdir -p $(dir $@)
	printf 'source %s\n' $(CURDIR)/$< > $@

# PARTITION FILES READ
# Each stage that reads the partitions' views records their hashes as it
# starts, taking the file names from the flow's own variables. The final
# stage gathers the records into build/OUTLINE/final/partition_views.sha256,
# and make signoff adds signoff_views.sha256 just before each top's sign-off.
# $(call record_views,OUTLINE,STAGE,FLOW MAKE,VARIABLES)
record_views = set -o pipefail && mkdir -p build/$(1)/views_read && \
	$(call $(3),$(1)) -s print-PARTITION_VIEWS $(addprefix print-,$(4)) | \
	  awk '/^PARTITION_VIEWS:/ { root = $$2 "/"; next } \
	    { for (i = 2; i <= NF; i++) if (root != "" && index($$i, root) == 1) print $$i }' | \
	  sort -u > build/$(1)/views_read/$(2).list && \
	test -s build/$(1)/views_read/$(2).list && \
	sha256sum $$(cat build/$(1)/views_read/$(2).list) | sed 's/^/$(2) /' > build/$(1)/views_read/$(2).new && \
	mv build/$(1)/views_read/$(2).new build/$(1)/views_read/$(2).sha256

PLACE_VIEWS := ADDITIONAL_LEFS ADDITIONAL_LIBS
LATE_VIEWS := SLOW_LIB_FILES FAST_LIB_FILES

manifest = build/$(1)/final/partition_views.sha256
gather_views = for stage in floorplan place grt route eco final; do \
	  if [ -f build/$(1)/views_read/$$stage.sha256 ]; then cat build/$(1)/views_read/$$stage.sha256; fi; \
	done > $(call manifest,$(1))

# The sign-off's partition files are those its configuration names for each hardened macro.
signoff_files = python3 -c 'import sys, tomllib; \
	config = tomllib.load(open(sys.argv[1], "rb")); \
	[print(*(value.values() if isinstance(value, dict) else [value]), sep="\n") \
	 for macro in config.get("macro", []) if "lef" in macro for key, value in macro.items() if key != "name"]' $(1)
record_signoff_views = set -o pipefail && mkdir -p build/$(1)/final && \
	files=$$($(call signoff_files,signoff/$(1).toml)) && test -n "$$files" && \
	sha256sum $$files | sed 's/^/signoff /' > build/$(1)/final/signoff_views.new && \
	mv build/$(1)/final/signoff_views.new build/$(1)/final/signoff_views.sha256

.PHONY: top-floorplan top-place top-grt top-b0-floorplan top-b0-place top-pins top-clean \
	top-place-report top-bus-report

top-floorplan: build/cribyn_dmr/cribyn_dmr.sdc
	$(call record_views,cribyn_dmr,floorplan,TOP_FLOW_MAKE,$(PLACE_VIEWS))
	$(call TOP_FLOW_MAKE,cribyn_dmr) floorplan

# The stock flow's timing repair after placement runs here, since the top's
# long wires are buffered for slew alone before it. Later stages start from
# the repaired database.
top-place: build/cribyn_dmr/cribyn_dmr.sdc
	$(call record_views,cribyn_dmr,place,TOP_FLOW_MAKE,$(PLACE_VIEWS))
	$(call TOP_FLOW_MAKE,cribyn_dmr) place
	$(call TOP_FLOW_MAKE,cribyn_dmr) place_repair_timing
	cp $(call top_results,cribyn_dmr)/3_6_place_repair_timing.odb $(call top_results,cribyn_dmr)/3_place.odb

# Placement ends in the repaired database, which the stock targets would
# rebuild, so the clock tree and global route run as single steps.
top-grt: build/cribyn_dmr/cribyn_dmr.sdc
	$(call record_views,cribyn_dmr,grt,TOP_FINISH_MAKE,$(LATE_VIEWS))
	$(call TOP_FINISH_MAKE,cribyn_dmr) do-cts
	$(call TOP_FINISH_MAKE,cribyn_dmr) do-grt

# Detailed routing, then fill, the final report and the merged GDS. The DEF
# and GDS for sign-off are copies of the flow's final ones.
.PHONY: top-route top-eco top-final
top-route: build/cribyn_dmr/cribyn_dmr.sdc
	$(call record_views,cribyn_dmr,route,TOP_FINISH_MAKE,$(LATE_VIEWS))
	$(call TOP_FINISH_MAKE,cribyn_dmr) NUM_CORES=8 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO on the routed database starts from the filled route each time and
# leaves its result where the final stages read the route.
top-eco: build/cribyn_dmr/cribyn_dmr.sdc
	$(call record_views,cribyn_dmr,eco,TOP_FINISH_MAKE,$(LATE_VIEWS))
	$(call TOP_FINISH_MAKE,cribyn_dmr) NUM_CORES=8 run RUN_SCRIPT=$(CURDIR)/flow/cribyn_dmr/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco
	cp $(call top_results,cribyn_dmr)/5_4_eco.odb $(call top_results,cribyn_dmr)/5_route.odb

# The stock gds target would rebuild the chain from synthesis, so the merge
# runs as a single step too.
top-final: build/cribyn_dmr/cribyn_dmr.sdc
	$(call record_views,cribyn_dmr,final,TOP_FINISH_MAKE,$(LATE_VIEWS) ADDITIONAL_GDS)
	$(call TOP_FINISH_MAKE,cribyn_dmr) do-finish
	$(call TOP_FINISH_MAKE,cribyn_dmr) do-gds
	mkdir -p build/cribyn_dmr/final
	cp $(call top_results,cribyn_dmr)/6_final.def build/cribyn_dmr/final/cribyn_dmr.def
	cp $(call top_results,cribyn_dmr)/6_final.gds build/cribyn_dmr/final/cribyn_dmr.gds
	$(call gather_views,cribyn_dmr)

# VIEWS OF THE ROUTED TOP
# The abstract and one timing model a corner, as the partitions make theirs:
# each corner in a session of its own, from the flow's constraints read
# without the port drivers.
define top_views
	cp build/$(1)/cribyn_dmr.sdc $(call top_results,$(1))/6_views.sdc
	$(foreach corner,slow fast,$(call TOP_FINISH_MAKE,$(1)) run CORNERS=$(corner) VIEWS_SDC=6_views.sdc \
	  VIEWS_DIR=$(CURDIR)/build/$(1)/views RUN_SCRIPT=$(CURDIR)/flow/cribyn_dmr/views.tcl \
	  RUN_LOG_NAME_STEM=6_views_$(corner) &&) true
endef

# HAND-OFF OF THE TOP
# The routed top's GDS, DEF, abstract, Liberty per corner, netlist, SPEF and
# constraints, beside the partitions' hand-off folders (make handoff-LEVEL).
define top_handoff
	mkdir -p build/handoff/$(1)
	cp build/$(1)/final/cribyn_dmr.gds build/$(1)/final/cribyn_dmr.def build/$(1)/views/cribyn_dmr.lef \
	  build/$(1)/views/cribyn_dmr_slow.lib build/$(1)/views/cribyn_dmr_fast.lib build/handoff/$(1)/
	cp $(call top_results,$(1))/6_final.v build/handoff/$(1)/cribyn_dmr.v
	cp $(call top_results,$(1))/6_final.spef build/handoff/$(1)/cribyn_dmr.spef
	cp constraints/cribyn_dmr.func.sdc constraints/cribyn_dmr.shift.sdc constraints/cribyn_dmr.sdc \
	  constraints/common.sdc build/handoff/$(1)/
endef

.PHONY: top-views top-b0-views top-handoff top-b0-handoff
top-views: build/cribyn_dmr/cribyn_dmr.sdc
	$(call top_views,cribyn_dmr)

top-b0-views: build/cribyn_dmr-b0/cribyn_dmr.sdc
	$(call top_views,cribyn_dmr-b0)

top-handoff: top-views
	$(call top_handoff,cribyn_dmr)

top-b0-handoff: top-b0-views
	$(call top_handoff,cribyn_dmr-b0)

# Worst setup paths at placement and the record bus by layer after global route.
top-place-report: build/cribyn_dmr/cribyn_dmr.sdc
	$(call TOP_FLOW_MAKE,cribyn_dmr) run RUN_SCRIPT=$(CURDIR)/flow/cribyn_dmr/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

# The record bus from the parser's pins to the lanes' pins on the routed top.
.PHONY: top-record-report
top-record-report: build/cribyn_dmr/cribyn_dmr.sdc
	$(call TOP_FINISH_MAKE,cribyn_dmr) run RUN_SCRIPT=$(CURDIR)/flow/cribyn_dmr/record_report.tcl RUN_LOG_NAME_STEM=6_record_report

# The same on B0, whose flow folder holds its own routed database and report.
.PHONY: top-b0-record-report
top-b0-record-report: build/cribyn_dmr-b0/cribyn_dmr.sdc
	$(call TOP_FINISH_MAKE,cribyn_dmr-b0) run RUN_SCRIPT=$(CURDIR)/flow/cribyn_dmr/record_report.tcl RUN_LOG_NAME_STEM=6_record_report

top-bus-report: build/cribyn_dmr/cribyn_dmr.sdc
	$(call TOP_FLOW_MAKE,cribyn_dmr) run RUN_SCRIPT=$(CURDIR)/flow/cribyn_dmr/report_bus.tcl RUN_LOG_NAME_STEM=5_1_bus_report

top-b0-floorplan: build/cribyn_dmr-b0/cribyn_dmr.sdc
	$(call record_views,cribyn_dmr-b0,floorplan,TOP_FLOW_MAKE,$(PLACE_VIEWS))
	$(call TOP_FLOW_MAKE,cribyn_dmr-b0) floorplan

top-b0-place: build/cribyn_dmr-b0/cribyn_dmr.sdc
	$(call record_views,cribyn_dmr-b0,place,TOP_FLOW_MAKE,$(PLACE_VIEWS))
	$(call TOP_FLOW_MAKE,cribyn_dmr-b0) place
	$(call TOP_FLOW_MAKE,cribyn_dmr-b0) place_repair_timing
	cp $(call top_results,cribyn_dmr-b0)/3_6_place_repair_timing.odb $(call top_results,cribyn_dmr-b0)/3_place.odb

# B0 TO GDS
# The same stages on the B0 outline, which the partitions' views and every
# script share with A0; sign-off reads signoff/cribyn_dmr-b0.toml.
.PHONY: top-b0-grt top-b0-route top-b0-eco top-b0-final
top-b0-grt: build/cribyn_dmr-b0/cribyn_dmr.sdc
	$(call record_views,cribyn_dmr-b0,grt,TOP_FINISH_MAKE,$(LATE_VIEWS))
	$(call TOP_FINISH_MAKE,cribyn_dmr-b0) do-cts
	$(call TOP_FINISH_MAKE,cribyn_dmr-b0) do-grt

top-b0-route: build/cribyn_dmr-b0/cribyn_dmr.sdc
	$(call record_views,cribyn_dmr-b0,route,TOP_FINISH_MAKE,$(LATE_VIEWS))
	$(call TOP_FINISH_MAKE,cribyn_dmr-b0) NUM_CORES=8 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-b0-eco: build/cribyn_dmr-b0/cribyn_dmr.sdc
	$(call record_views,cribyn_dmr-b0,eco,TOP_FINISH_MAKE,$(LATE_VIEWS))
	$(call TOP_FINISH_MAKE,cribyn_dmr-b0) NUM_CORES=8 run RUN_SCRIPT=$(CURDIR)/flow/cribyn_dmr/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco
	cp $(call top_results,cribyn_dmr-b0)/5_4_eco.odb $(call top_results,cribyn_dmr-b0)/5_route.odb

top-b0-final: build/cribyn_dmr-b0/cribyn_dmr.sdc
	$(call record_views,cribyn_dmr-b0,final,TOP_FINISH_MAKE,$(LATE_VIEWS) ADDITIONAL_GDS)
	$(call TOP_FINISH_MAKE,cribyn_dmr-b0) do-finish
	$(call TOP_FINISH_MAKE,cribyn_dmr-b0) do-gds
	mkdir -p build/cribyn_dmr-b0/final
	cp $(call top_results,cribyn_dmr-b0)/6_final.def build/cribyn_dmr-b0/final/cribyn_dmr.def
	cp $(call top_results,cribyn_dmr-b0)/6_final.gds build/cribyn_dmr-b0/final/cribyn_dmr.gds
	$(call gather_views,cribyn_dmr-b0)

# DEFS AND PICTURES
# Layouts go to the pictures as DEF; the pictures are drawn by the open tool
# (QT_QPA_PLATFORM=offscreen) from those DEFs.
PICTURE_EXE ?= openroad

top_def = STAGE_ODB=$(call top_results,$(1))/$(2).odb STAGE_DEF=$(call top_results,$(1))/$(2).def \
	$(call TOP_FLOW_MAKE,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/cribyn_dmr/write_def.tcl RUN_LOG_NAME_STEM=$(2)_def

top_picture = STAGE_DEF=$(call top_results,$(1))/$(2).def STAGE_PNG=$(CURDIR)/build/$(1)/$(2).png \
	$(if $(3),CONGESTION_PNG=$(CURDIR)/build/$(1)/$(2)_congestion.png) QT_QPA_PLATFORM=offscreen \
	$(call TOP_FLOW_MAKE,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
	RUN_SCRIPT=$(CURDIR)/flow/cribyn_dmr/picture.tcl RUN_LOG_NAME_STEM=$(2)_picture

.PHONY: top-defs top-pictures
top-defs:
	$(call top_def,cribyn_dmr,2_floorplan)
	$(call top_def,cribyn_dmr,3_place)
	$(call top_def,cribyn_dmr,5_1_grt)
	$(call top_def,cribyn_dmr-b0,2_floorplan)
	$(call top_def,cribyn_dmr-b0,3_place)
	$(call top_def,cribyn_dmr-b0,5_1_grt)

top-pictures: top-defs
	$(call top_picture,cribyn_dmr,3_place)
	$(call top_picture,cribyn_dmr,5_1_grt,congestion)
	$(call top_picture,cribyn_dmr-b0,3_place)
	$(call top_picture,cribyn_dmr-b0,5_1_grt,congestion)

# Both routed outlines, from the final DEFs that top-final and top-b0-final leave
.PHONY: top-route-picture
top-route-picture:
	$(call top_picture,cribyn_dmr,6_final)
	$(call top_picture,cribyn_dmr-b0,6_final)

# A0 against B0 on the final DEFs: pins off the moved edge, the ingress
# order, and the hashes of the partition files that each build and sign-off
# read. Run after both tops' sign-off, which adds its own record.
.PHONY: top-signoff-views top-b0-signoff-views
top-signoff-views:
	$(call record_signoff_views,cribyn_dmr)

top-b0-signoff-views:
	$(call record_signoff_views,cribyn_dmr-b0)

top-pins:
	python3 checks/pin_compare.py \
	  --a0 build/cribyn_dmr/final/cribyn_dmr.def --b0 build/cribyn_dmr-b0/final/cribyn_dmr.def \
	  --a0-manifest $(call manifest,cribyn_dmr) build/cribyn_dmr/final/signoff_views.sha256 \
	  --b0-manifest $(call manifest,cribyn_dmr-b0) build/cribyn_dmr-b0/final/signoff_views.sha256

top-clean:
	rm -rf build/cribyn_dmr/results build/cribyn_dmr/logs build/cribyn_dmr/objects build/cribyn_dmr/reports \
	  build/cribyn_dmr/views_read
	rm -rf build/cribyn_dmr-b0/results build/cribyn_dmr-b0/logs build/cribyn_dmr-b0/objects build/cribyn_dmr-b0/reports \
	  build/cribyn_dmr-b0/views_read
