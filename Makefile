# =============================================================================
# Makefile
# Synthesis and layout of kokkola_klt
# =============================================================================

include tools/tools.mk

BUILD_DIR ?= build/kokkola_klt
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST   := $(BUILD_DIR)/synth/kokkola_klt.v

SDC_FILES := $(wildcard constraints/*.sdc)
SETTINGS  := flow/settings.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan preplace place picture check clean FORCE
all: place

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
	$$(call stamp,$(3) $(2) $(4) flow/open.tcl flow/constraints.tcl $(SETTINGS) $(SDC_FILES))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	FLOW_BUILD=$(BUILD_DIR) FLOW_NETLIST=$(NETLIST) \
	    $(LAYOUT) $(2) > $(BUILD_DIR)/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST),flow/macros.tcl flow/pins.tcl flow/power.tcl))
$(eval $(call layout_stage,2_scan,flow/scan.tcl,$(BUILD_DIR)/1_floorplan.odb,))
$(eval $(call layout_stage,3_preplace,flow/preplace.tcl,$(BUILD_DIR)/2_scan.odb,))
$(eval $(call layout_stage,4_place,flow/place.tcl,$(BUILD_DIR)/3_preplace.odb,))

floorplan: $(BUILD_DIR)/1_floorplan.odb
scan: $(BUILD_DIR)/2_scan.odb
preplace: $(BUILD_DIR)/3_preplace.odb
place: $(BUILD_DIR)/4_place.odb
	@grep "placed timing" $(BUILD_DIR)/4_place.log

# ---- Checks and pictures ----------------------------------------------------

check: $(BUILD_DIR)/4_place.odb
	FLOW_BUILD=$(BUILD_DIR) $(LAYOUT) scripts/check_floorplan.tcl

picture: $(BUILD_DIR)/4_place.odb
	PICTURE_DEF=$(BUILD_DIR)/4_place.def PICTURE_PNG=$(BUILD_DIR)/place.png \
	    $(PICTURE) flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

clean:
	rm -rf $(BUILD_DIR)
