# =============================================================================
# slot7.mk
# Release 1.7, seven window slots on half-depth window banks
# =============================================================================
# Included by the Makefile. The patches in eco/slot7 apply to a copy of
# release 1.5's patched sources, and the layout is a new implementation of
# that copy at 833 ps on a smaller outline, in a sub-make on its build folder.

SLOT7_SOURCE   := eco/slot7
SLOT7_DIR      := build/kokkola_klt_slot7
SLOT7_COPY     := $(SLOT7_DIR)/src
SLOT7_PATCHES  := $(wildcard $(SLOT7_SOURCE)/rtl.patch $(SLOT7_SOURCE)/model.patch \
                      $(SLOT7_SOURCE)/cases.patch $(SLOT7_SOURCE)/tb.patch)
SLOT7_DESIGN   := $(SLOT7_SOURCE)/design.json
SLOT7_SETTINGS := flow/settings_slot7.tcl
SLOT7_CONFIG   := signoff/kokkola_klt_slot7.toml
SLOT7_FINAL    := $(SLOT7_DIR)/final/kokkola_klt.def
SLOT7_CASES    := $(SLOT7_SOURCE)/cases
SLOT7_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SLOT7_DESIGN)"))["files"]))')

ifeq ($(BUILD_DIR),$(RELEASE_DIR))

# ---- Patched sources ------------------------------------------------------------

$(SLOT7_COPY)/sources.stamp: $(LOWPOWER_COPY)/patched FORCE
	$(call stamp,$(SLOT7_PATCHES) $(LOWPOWER_COPY)/patched $(wildcard $(LOWPOWER_COPY)/rtl/*.sv \
	    $(LOWPOWER_COPY)/tb/* $(LOWPOWER_COPY)/model/*))

$(SLOT7_COPY)/patched: $(SLOT7_COPY)/sources.stamp
	rm -rf $(SLOT7_COPY)/rtl $(SLOT7_COPY)/tb $(SLOT7_COPY)/model
	mkdir -p $(SLOT7_COPY)
	cp -r $(LOWPOWER_COPY)/rtl $(LOWPOWER_COPY)/tb $(LOWPOWER_COPY)/model $(SLOT7_COPY)/
	for patch in $(SLOT7_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(SLOT7_COPY) < $$patch || exit 1; \
	done
	touch $@

slot7-sources: $(SLOT7_COPY)/patched

.PHONY: slot7-sources

# ---- Model, cases, bench and mutants ------------------------------------------

include $(SLOT7_SOURCE)/bench.mk

# ---- Layout -------------------------------------------------------------------

SLOT7_SCRIPTS := flow/pins_copy.tcl flow/pins_spread.tcl

# SLOT7_THREADS carries the thread count of the command line into the
# layout settings, so that trials can run on fewer threads
SLOT7_MAKE     = $(MAKE) --no-print-directory BUILD_DIR=$(SLOT7_DIR) RTL_FILES="$(SLOT7_RTL)" \
                     DESIGN_FILE=$(SLOT7_DESIGN) FLOW_GRADE=$(SLOT7_SETTINGS) \
                     SIGNOFF_CONFIG=$(SLOT7_CONFIG) FLOW_PIN_DEF=$(GRADE_PINS) \
                     FLOW_FLOORPLAN_SCRIPTS="$(SLOT7_SCRIPTS)" SLOT7_THREADS=$(TOOL_THREADS) \
                     VIEWS_MODEL_SDC="$(SLOT7_MODEL_SDC)"

# The timing models carry the SRAM check derates and the window memories'
SLOT7_MODEL_SDC = constraints/kokkola_klt_sram_checks.sdc constraints/kokkola_klt_slot7.sdc

# SLOT7_FLOORPLAN names a floorplan variant of run R33
SLOT7_FLOORPLAN ?=

all: slot7-gds
views: slot7-views
views-check: slot7-views-check

# Patched sources, and release 1.0's floorplan for the pins
SLOT7_INPUTS := $(SLOT7_COPY)/patched $(BUILD_DIR)/1_floorplan.odb

slot7-synth: $(SLOT7_COPY)/patched
	$(SLOT7_MAKE) synth

# CI's part of the flow: global placement and the stitched chains
slot7-place: $(SLOT7_INPUTS)
	$(SLOT7_MAKE) stitch

slot7-gds: $(SLOT7_INPUTS)
	$(SLOT7_MAKE) gds

# A floorplan variant of run R33 through global route, in its own folder
slot7-trial: $(SLOT7_INPUTS)
	@test -n "$(SLOT7_FLOORPLAN)" || { echo "slot7-trial: SLOT7_FLOORPLAN names no variant"; exit 1; }
	SLOT7_FLOORPLAN=$(SLOT7_FLOORPLAN) $(SLOT7_MAKE) BUILD_DIR=$(SLOT7_DIR)_$(SLOT7_FLOORPLAN) grt

# Setup at SS and hold at FF by endpoint class, with the SRAM check derates
# and the window memories' own, of the final layout or with SLOT7_FLOORPLAN
# of a variant's global route
SLOT7_CLASS_SDC := constraints/kokkola_klt_sram_checks.sdc constraints/kokkola_klt_slot7.sdc

slot7-classes: $(if $(SLOT7_FLOORPLAN),,slot7-gds)
	@mkdir -p $(SLOT7_MAP_DIR)/reports
	for corner in slow fast; do \
	    CLASS_DESIGN=$(SLOT7_CLASS_DESIGN) CLASS_CORNER=$$corner CLASS_SDC_EXTRA="$(SLOT7_CLASS_SDC)" \
	        CLASS_REPORT=$(SLOT7_MAP_DIR)/reports/classes_$$corner.rpt FLOW_GRADE=$(SLOT7_SETTINGS) \
	        FLOW_BUILD=$(SLOT7_MAP_DIR) SLOT7_THREADS=$(TOOL_THREADS) $(LAYOUT) scripts/timing_classes.tcl \
	        > $(SLOT7_MAP_DIR)/reports/classes_$$corner.log 2>&1 \
	        || { tail -20 $(SLOT7_MAP_DIR)/reports/classes_$$corner.log; exit 1; } ; \
	    head -12 $(SLOT7_MAP_DIR)/reports/classes_$$corner.rpt ; \
	done

slot7-hold-report: slot7-gds
	$(SLOT7_MAKE) hold_report

slot7-clock-report: slot7-gds
	$(SLOT7_MAKE) clock_report

# Release 1.6's floorplan and routed layout beside release 1.7's, all at
# 0.2 um a pixel. Each picture reads the LEFs of its own release.
SLOT7_PICTURES := $(SLOT7_DIR)/final/floorplan_release16.png $(SLOT7_DIR)/final/layout_release16.png \
                  $(SLOT7_DIR)/final/floorplan.png $(SLOT7_DIR)/final/kokkola_klt.png

slot7-picture: slot7-gds compact-gds
	PICTURE_DEF=$(COMPACT_DIR)/1_floorplan.def PICTURE_PNG=$(SLOT7_DIR)/final/floorplan_release16.png \
	    PICTURE_RESOLUTION=0.2 FLOW_GRADE=$(COMPACT_SETTINGS) $(PICTURE) flow/picture.tcl \
	    > $(SLOT7_DIR)/final/floorplan16_picture.log 2>&1 || { tail -20 $(SLOT7_DIR)/final/floorplan16_picture.log; exit 1; }
	PICTURE_DEF=$(COMPACT_FINAL) PICTURE_PNG=$(SLOT7_DIR)/final/layout_release16.png \
	    PICTURE_RESOLUTION=0.2 FLOW_GRADE=$(COMPACT_SETTINGS) $(PICTURE) flow/picture.tcl \
	    > $(SLOT7_DIR)/final/layout16_picture.log 2>&1 || { tail -20 $(SLOT7_DIR)/final/layout16_picture.log; exit 1; }
	PICTURE_DEF=$(SLOT7_DIR)/1_floorplan.def PICTURE_PNG=$(SLOT7_DIR)/final/floorplan.png \
	    PICTURE_RESOLUTION=0.2 FLOW_GRADE=$(SLOT7_SETTINGS) $(PICTURE) flow/picture.tcl \
	    > $(SLOT7_DIR)/final/floorplan_picture.log 2>&1 || { tail -20 $(SLOT7_DIR)/final/floorplan_picture.log; exit 1; }
	PICTURE_DEF=$(SLOT7_FINAL) PICTURE_PNG=$(SLOT7_DIR)/final/kokkola_klt.png \
	    PICTURE_RESOLUTION=0.2 FLOW_GRADE=$(SLOT7_SETTINGS) $(PICTURE) flow/picture.tcl \
	    > $(SLOT7_DIR)/final/picture.log 2>&1 || { tail -20 $(SLOT7_DIR)/final/picture.log; exit 1; }
	@ls -l $(SLOT7_PICTURES)

.PHONY: slot7-synth slot7-place slot7-gds slot7-trial slot7-classes slot7-hold-report slot7-clock-report \
        slot7-picture

# ---- Views --------------------------------------------------------------------

slot7-views: slot7-gds
	$(SLOT7_MAKE) views

# Release 1.0's pins on the derivative's outline: names, directions, layers,
# edges and order equal release 1.0's, and the outline is the derivative's die
slot7-views-check: slot7-views $(VIEWS_DIR)/kokkola_klt.lef
	$(SLOT7_MAKE) views-check
	python3 scripts/compare_lef_pin_order.py $(VIEWS_DIR)/kokkola_klt.lef $(SLOT7_DIR)/views/kokkola_klt.lef \
	    $(SLOT7_DIR)/1_floorplan.def

# Pin coordinates for the integration notes: the list in doc/slot7_pins.csv,
# and the table by port group in the build folder
slot7-pin-table: slot7-views
	python3 scripts/pin_table.py $(SLOT7_DIR)/views/kokkola_klt.lef doc/slot7_pins.csv \
	    > $(SLOT7_DIR)/views/pin_table.rst
	@tail -1 $(SLOT7_DIR)/views/pin_table.rst

.PHONY: slot7-views slot7-views-check slot7-pin-table

# ---- Checks and sign-off ------------------------------------------------------

SLOT7_PLAN := $(SLOT7_DIR)/spare_plan.json

slot7-spares-check: slot7-gds
	FLOW_GRADE=$(SLOT7_SETTINGS) tclsh scripts/spare_plan.tcl > $(SLOT7_PLAN)
	python3 scripts/check_spares.py $(SLOT7_FINAL) $(SLOT7_PLAN)

slot7-checks: slot7-views
	RESET_XPROP_REGISTERS=$(SLOT7_SOURCE)/reset_registers.txt $(SLOT7_MAKE) checks ; status=$$? ; \
	    $(MAKE) --no-print-directory slot7-spares-check || status=1 ; \
	    $(MAKE) --no-print-directory slot7-probes || status=1 ; exit $$status

# The reset probe reads the synthesized and routed netlists
slot7-probe-reset-flag: slot7-views

# CI's part: the spare check on the stitched placement
slot7-place-spares: slot7-place
	FLOW_GRADE=$(SLOT7_SETTINGS) tclsh scripts/spare_plan.tcl > $(SLOT7_PLAN)
	python3 scripts/check_spares.py --placement $(SLOT7_DIR)/5_stitch.def $(SLOT7_PLAN)

slot7-floorplan-check: $(SLOT7_INPUTS)
	$(SLOT7_MAKE) floorplan-check

slot7-early: $(SLOT7_INPUTS)
	$(SLOT7_MAKE) early

slot7-equivalence: $(SLOT7_INPUTS)
	$(SLOT7_MAKE) equivalence

slot7-signoff: slot7-views
	signoff run $(SLOT7_CONFIG) -j $(SIGNOFF_JOBS) ; status=$$? ; \
	    $(MAKE) --no-print-directory slot7-checks || status=1 ; exit $$status

.PHONY: slot7-spares-check slot7-checks slot7-place-spares slot7-floorplan-check slot7-early \
        slot7-equivalence slot7-signoff

endif

# A floorplan variant's trial folder, or with SLOT7_FLOORPLAN empty the
# release's own
SLOT7_MAP_DIR      = $(if $(SLOT7_FLOORPLAN),$(SLOT7_DIR)_$(SLOT7_FLOORPLAN),$(SLOT7_DIR))
SLOT7_CLASS_DESIGN = $(if $(SLOT7_FLOORPLAN),$(SLOT7_MAP_DIR)/8_grt.odb,$(SLOT7_DIR)/final/kokkola_klt.odb)

# Routing congestion map of a floorplan variant's placement (run R33) or,
# with SLOT7_FLOORPLAN empty, of the release's own
slot7-congestion:
	@test -f $(SLOT7_MAP_DIR)/7_cts.def || { echo "FAIL congestion: no $(SLOT7_MAP_DIR)/7_cts.def"; exit 1; }
	@mkdir -p $(SLOT7_MAP_DIR)/reports
	FLOW_GRADE=$(SLOT7_SETTINGS) CONGESTION_DEF=$(SLOT7_MAP_DIR)/7_cts.def \
	    CONGESTION_CSV=$(SLOT7_MAP_DIR)/reports/congestion_map.csv $(PICTURE_GUI) flow/congestion.tcl \
	    > $(SLOT7_MAP_DIR)/reports/congestion_map.log 2>&1 || { tail -20 $(SLOT7_MAP_DIR)/reports/congestion_map.log; exit 1; }
	python3 scripts/congestion_map.py $(SLOT7_MAP_DIR)/reports/congestion_map.csv $(SLOT7_MAP_DIR)/7_cts.def \
	    $(SLOT7_MAP_DIR)/reports/congestion_map.png $(notdir $(SLOT7_MAP_DIR))

# Placement of a floorplan variant (or the release's own) after the tree,
# with the slot registers, pixel bus stages and control units highlighted
slot7-placement-picture:
	@test -f $(SLOT7_MAP_DIR)/7_cts.def || { echo "FAIL picture: no $(SLOT7_MAP_DIR)/7_cts.def"; exit 1; }
	PICTURE_DEF=$(SLOT7_MAP_DIR)/7_cts.def PICTURE_PNG=$(SLOT7_MAP_DIR)/reports/placement.png \
	    PICTURE_RESOLUTION=0.25 PICTURE_PLACEMENT=$(SLOT7_MAP_DIR)/slot_map.tsv FLOW_GRADE=$(SLOT7_SETTINGS) \
	    $(PICTURE_GUI) flow/picture.tcl > $(SLOT7_MAP_DIR)/reports/placement_picture.log 2>&1 \
	    || { tail -20 $(SLOT7_MAP_DIR)/reports/placement_picture.log; exit 1; }
	@grep -h "^picture:" $(SLOT7_MAP_DIR)/reports/placement_picture.log || true

.PHONY: slot7-congestion slot7-placement-picture
