# =============================================================================
# Makefile
# Synthesis and layout of kokkola_klt
# =============================================================================

include tools/tools.mk

RELEASE_DIR := build/kokkola_klt
BUILD_DIR ?= $(RELEASE_DIR)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST   := $(BUILD_DIR)/synth/kokkola_klt.v

SDC_FILES := $(wildcard constraints/*.sdc)
# A speed grade's settings file adds to the release's, FLOW_PIN_DEF names
# the floorplan whose pins it copies or spreads, and FLOW_FLOORPLAN_SCRIPTS
# any other script that a release's floorplan reads
SETTINGS  := flow/settings.tcl $(FLOW_GRADE)
ifneq ($(FLOW_GRADE),)
export FLOW_GRADE
endif

# The sign-off configuration reads the final DEF and GDS under these names
FINAL_DIR := $(BUILD_DIR)/final
FINAL_DEF := $(FINAL_DIR)/kokkola_klt.def
FINAL_GDS := $(FINAL_DIR)/kokkola_klt.gds

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan preplace place stitch resize cts grt route eco gds views hold_report \
        picture placement_picture final_picture clock_report check clean FORCE
all: gds

# ---- Content stamps ---------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and is rewritten only when
# one of them changes, so a stage reruns on content and not on dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---- Synthesis --------------------------------------------------------------

SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SETTINGS) $(SDC_FILES)

$(BUILD_DIR)/synth/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(NETLIST): $(BUILD_DIR)/synth/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	SYNTH_FILES="$(RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD_DIR)/synth/reports \
	    $(SYNTHESIS) > $(BUILD_DIR)/synth/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth/synth.log; exit 1; }
	@$(SYNTHESIS_SUMMARY) $(BUILD_DIR)/synth/synth.log || true

synth: $(NETLIST)

# ---- Layout stages ----------------------------------------------------------

# stage name, script, database it reads, other inputs
define layout_stage
$(BUILD_DIR)/$(1).stamp: $(3) FORCE
	$$(call stamp,$(3) $(2) $(4) flow/open.tcl flow/constraints.tcl flow/reports.tcl $(SETTINGS) $(LAYOUT_HOOKS) $(SDC_FILES))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	FLOW_BUILD=$(BUILD_DIR) FLOW_NETLIST=$(NETLIST) \
	    $(LAYOUT) $(2) > $(BUILD_DIR)/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST),flow/macros.tcl flow/pins.tcl flow/power.tcl $(FLOW_PIN_DEF) $(FLOW_FLOORPLAN_SCRIPTS)))
$(eval $(call layout_stage,2_scan,flow/scan.tcl,$(BUILD_DIR)/1_floorplan.odb,))
$(eval $(call layout_stage,3_preplace,flow/preplace.tcl,$(BUILD_DIR)/2_scan.odb,))
$(eval $(call layout_stage,4_place,flow/place.tcl,$(BUILD_DIR)/3_preplace.odb,flow/spares.tcl))
$(eval $(call layout_stage,5_stitch,flow/stitch.tcl,$(BUILD_DIR)/4_place.odb,))
$(eval $(call layout_stage,6_resize,flow/resize.tcl,$(BUILD_DIR)/5_stitch.odb,))
$(eval $(call layout_stage,7_cts,flow/cts.tcl,$(BUILD_DIR)/6_resize.odb,flow/sram_hold.tcl))
$(eval $(call layout_stage,8_grt,flow/grt.tcl,$(BUILD_DIR)/7_cts.odb,))
$(eval $(call layout_stage,9_route,flow/route.tcl,$(BUILD_DIR)/8_grt.odb,))
$(eval $(call layout_stage,10_eco,flow/eco.tcl,$(BUILD_DIR)/9_route.odb,))

floorplan: $(BUILD_DIR)/1_floorplan.odb
scan: $(BUILD_DIR)/2_scan.odb
preplace: $(BUILD_DIR)/3_preplace.odb
place: $(BUILD_DIR)/4_place.odb
	@grep "placed timing" $(BUILD_DIR)/4_place.log
stitch: $(BUILD_DIR)/5_stitch.odb
resize: $(BUILD_DIR)/6_resize.odb
	@grep "6_resize" $(BUILD_DIR)/6_resize.log
cts: $(BUILD_DIR)/7_cts.odb
	@grep "7_cts" $(BUILD_DIR)/7_cts.log
grt: $(BUILD_DIR)/8_grt.odb
	@grep "8_grt" $(BUILD_DIR)/8_grt.log
route: $(BUILD_DIR)/9_route.odb
	@grep "9_route" $(BUILD_DIR)/9_route.log
eco: $(FINAL_DEF)
	@grep "10_eco" $(BUILD_DIR)/10_eco.log

# ---- Final database and GDS -------------------------------------------------

$(FINAL_DEF): $(BUILD_DIR)/10_eco.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/10_eco.odb $(FINAL_DIR)/kokkola_klt.odb
	cp $(BUILD_DIR)/10_eco.def $@

$(FINAL_DIR)/gds.stamp: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) flow/stream.tcl flow/gds.py $(SETTINGS))

$(FINAL_GDS): $(FINAL_DIR)/gds.stamp
	STREAM_DEF=$(FINAL_DEF) STREAM_GDS=$@ \
	    $(STREAM) > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

gds: $(FINAL_GDS)
	@grep "^gds:" $(FINAL_DIR)/gds.log

# ---- Hand-off views ---------------------------------------------------------

VIEWS_DIR  := $(BUILD_DIR)/views
CORNERS    := slow typical fast
MODES      := func shift
VIEW_SDCS  := $(foreach mode,$(MODES),$(VIEWS_DIR)/kokkola_klt_$(mode).sdc)
VIEW_SPEFS := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/kokkola_klt_$(corner).spef)
VIEW_LIBS  := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/kokkola_klt_$(corner).lib)
VIEW_MAPS  := $(VIEWS_DIR)/slot_map.tsv $(VIEWS_DIR)/scan_chains.tsv
VIEW_FILES := $(VIEWS_DIR)/kokkola_klt.gds $(VIEWS_DIR)/kokkola_klt.lef $(VIEWS_DIR)/kokkola_klt.v \
              $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_MAPS)
VIEWS      := $(VIEW_FILES) $(VIEWS_DIR)/README.txt

.PHONY: views-check

$(VIEWS_DIR)/views.stamp: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) flow/views.tcl flow/open.tcl flow/constraints.tcl \
	    flow/reports.tcl $(SETTINGS) $(LAYOUT_HOOKS) $(SDC_FILES) $(VIEWS_MODEL_SDC))

$(VIEWS_DIR)/kokkola_klt.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_MAPS): $(VIEWS_DIR)/%: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/$* $@

$(VIEWS_DIR)/kokkola_klt.lef: $(VIEWS_DIR)/views.stamp
	FLOW_BUILD=$(BUILD_DIR) VIEW_KIND=abstract $(LAYOUT) flow/views.tcl \
	    > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

$(VIEWS_DIR)/kokkola_klt.v: $(VIEWS_DIR)/views.stamp
	FLOW_BUILD=$(BUILD_DIR) VIEW_KIND=netlist $(LAYOUT) flow/views.tcl \
	    > $(VIEWS_DIR)/netlist.log 2>&1 || { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/netlist.log

# The parasitics come from OpenROAD's extraction, which sign-off uses too
EXTRACT := openroad -threads $(TOOL_THREADS) -no_init -no_splash -exit

$(VIEW_SPEFS) &: $(VIEWS_DIR)/views.stamp
	FLOW_BUILD=$(BUILD_DIR) VIEW_KIND=parasitics $(EXTRACT) flow/views.tcl \
	    > $(VIEWS_DIR)/parasitics.log 2>&1 || { tail -20 $(VIEWS_DIR)/parasitics.log; exit 1; }

# Each corner's timing model is written in a session of its own, or the
# fast model takes the slow corner's clock-to-output times.
# VIEWS_MODEL_SDC names SDC files that the models read after the functional
# constraints
VIEWS_MODEL_SDC ?=

$(VIEW_LIBS): $(VIEWS_DIR)/kokkola_klt_%.lib: $(VIEWS_DIR)/views.stamp $(VIEWS_DIR)/kokkola_klt_%.spef
	FLOW_BUILD=$(BUILD_DIR) VIEWS_MODEL_SDC="$(VIEWS_MODEL_SDC)" VIEW_KIND=timing VIEW_CORNER=$* $(LAYOUT) flow/views.tcl \
	    > $(VIEWS_DIR)/timing_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1; }

# The SDC of a mode is written with every corner's parasitics loaded
$(VIEW_SDCS): $(VIEWS_DIR)/kokkola_klt_%.sdc: $(VIEWS_DIR)/views.stamp $(VIEW_SPEFS)
	FLOW_BUILD=$(BUILD_DIR) VIEW_KIND=constraints VIEW_MODE=$* $(LAYOUT) flow/views.tcl \
	    > $(VIEWS_DIR)/constraints_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/constraints_$*.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/constraints_$*.log

$(VIEWS_DIR)/README.txt: $(VIEW_FILES)
	FLOW_BUILD=$(BUILD_DIR) VIEWS_MODEL_SDC="$(VIEWS_MODEL_SDC)" VIEW_KIND=listing tclsh flow/views.tcl

views: $(VIEWS)

# Fresh timing sessions on the written views alone, one per corner and mode
READBACK := openroad -threads 1 -no_init -no_splash -exit

views-check: views
	FLOW_BUILD=$(BUILD_DIR) $(READBACK) scripts/check_views.tcl \
	    > $(VIEWS_DIR)/readback.log 2>&1 || { tail -20 $(VIEWS_DIR)/readback.log; exit 1; }
	@grep "^readback:" $(VIEWS_DIR)/readback.log

# ---- Checks and pictures ----------------------------------------------------

check: $(BUILD_DIR)/4_place.odb
	FLOW_BUILD=$(BUILD_DIR) $(LAYOUT) scripts/check_floorplan.tcl

picture: $(BUILD_DIR)/4_place.odb
	PICTURE_DEF=$(BUILD_DIR)/4_place.def PICTURE_PNG=$(BUILD_DIR)/place.png \
	    $(PICTURE) flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# Cells without wires: slot registers, pixel bus stages and control units
# highlighted over the macros
placement_picture: $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FINAL_DIR)/placement.png PICTURE_RESOLUTION=0.25 \
	    PICTURE_PLACEMENT=$(BUILD_DIR)/slot_map.tsv $(PICTURE_GUI) flow/picture.tcl \
	    > $(FINAL_DIR)/placement_picture.log 2>&1

final_picture: $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FINAL_DIR)/kokkola_klt.png PICTURE_RESOLUTION=0.2 \
	    $(PICTURE) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

# Clock latency and skew by register group, of the final layout unless
# CLOCK_DESIGN names another database
CLOCK_DESIGN ?= $(FINAL_DIR)/kokkola_klt.odb
clock_report: $(FINAL_DEF)
	FLOW_BUILD=$(BUILD_DIR) CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_REPORT=$(BUILD_DIR)/reports/clocks.rpt \
	    $(LAYOUT) scripts/clock_report.tcl > $(BUILD_DIR)/clock_report.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/clock_report.log; exit 1; }
	@cat $(BUILD_DIR)/reports/clocks.rpt

# Hold-repair cells by the endpoints they serve, of the final layout unless
# HOLD_DESIGN names another database
HOLD_DESIGN ?= $(FINAL_DIR)/kokkola_klt.odb
HOLD_REPORT ?= $(BUILD_DIR)/reports/hold_classes.rpt
hold_report: $(FINAL_DEF)
	FLOW_BUILD=$(BUILD_DIR) HOLD_DESIGN=$(HOLD_DESIGN) HOLD_REPORT=$(HOLD_REPORT) \
	    $(LAYOUT) scripts/hold_report.tcl > $(BUILD_DIR)/hold_report.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/hold_report.log; exit 1; }
	@grep "^hold_report:" $(BUILD_DIR)/hold_report.log

clean:
	rm -rf $(BUILD_DIR)
include verify.mk
include eco/handoff_mask/eco.mk
include grade.mk
include spares.mk
include eco/trial/trial.mk
include eco/max_iter/max_iter.mk
include low_power.mk
include compact.mk
include slot7.mk
include slot7_hold.mk
