# =============================================================================
# compact.mk
# Release 1.6, the compact derivative of release 1.5
# =============================================================================
# Included by the Makefile. Release 1.6 implements release 1.5's patched
# sources unchanged, by release 1.5's stages, on a smaller outline, in a
# sub-make on its build folder. Its pins are release 1.0's, spread onto the
# new edges.

COMPACT_DIR      := build/kokkola_klt_compact
COMPACT_SETTINGS := flow/settings_compact.tcl
COMPACT_CONFIG   := signoff/kokkola_klt_compact.toml
COMPACT_FINAL    := $(COMPACT_DIR)/final/kokkola_klt.def
COMPACT_SCRIPTS  := flow/pins_copy.tcl flow/pins_spread.tcl

COMPACT_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(COMPACT_DIR) RTL_FILES="$(LOWPOWER_RTL)" \
                        DESIGN_FILE=$(LOWPOWER_DESIGN) FLOW_GRADE=$(COMPACT_SETTINGS) \
                        SIGNOFF_CONFIG=$(COMPACT_CONFIG) FLOW_PIN_DEF=$(GRADE_PINS) \
                        FLOW_FLOORPLAN_SCRIPTS="$(COMPACT_SCRIPTS)"

ifeq ($(BUILD_DIR),$(RELEASE_DIR))

all: compact-gds
views: compact-views
views-check: compact-views-check

# ---- Layout -------------------------------------------------------------------

# Release 1.5's patched sources, and release 1.0's floorplan for the pins
COMPACT_INPUTS := $(LOWPOWER_COPY)/patched $(BUILD_DIR)/1_floorplan.odb

compact-synth: $(LOWPOWER_COPY)/patched
	$(COMPACT_MAKE) synth

# CI's part of the flow: global placement and the stitched chains
compact-place: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) stitch

compact-gds: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) gds

# A floorplan variant of run R28 through global route, in its own folder
COMPACT_FLOORPLAN ?= moved
compact-trial: $(COMPACT_INPUTS)
	COMPACT_FLOORPLAN=$(COMPACT_FLOORPLAN) $(COMPACT_MAKE) BUILD_DIR=$(COMPACT_DIR)_$(COMPACT_FLOORPLAN) grt

compact-classes: compact-gds
	@mkdir -p $(COMPACT_DIR)/reports
	CLASS_DESIGN=$(COMPACT_DIR)/final/kokkola_klt.odb CLASS_REPORT=$(COMPACT_DIR)/reports/classes.rpt \
	    FLOW_GRADE=$(COMPACT_SETTINGS) FLOW_BUILD=$(COMPACT_DIR) $(LAYOUT) scripts/timing_classes.tcl \
	    > $(COMPACT_DIR)/reports/classes.log 2>&1 || { tail -20 $(COMPACT_DIR)/reports/classes.log; exit 1; }
	@head -12 $(COMPACT_DIR)/reports/classes.rpt

compact-hold-report: compact-gds
	$(COMPACT_MAKE) hold_report

compact-clock-report: compact-gds
	$(COMPACT_MAKE) clock_report

# Floorplan and final layout, at release 1.5's scale and pixel size, and
# release 1.5's floorplan beside them at the same scale
compact-picture: compact-gds $(LOWPOWER_INPUTS)
	$(LOWPOWER_MAKE) floorplan
	PICTURE_DEF=$(LOWPOWER_DIR)/1_floorplan.def PICTURE_PNG=$(COMPACT_DIR)/final/floorplan_release15.png \
	    PICTURE_RESOLUTION=0.2 $(PICTURE) flow/picture.tcl > $(COMPACT_DIR)/final/floorplan15_picture.log 2>&1 \
	    || { tail -20 $(COMPACT_DIR)/final/floorplan15_picture.log; exit 1; }
	PICTURE_DEF=$(COMPACT_DIR)/1_floorplan.def PICTURE_PNG=$(COMPACT_DIR)/final/floorplan.png \
	    PICTURE_RESOLUTION=0.2 $(PICTURE) flow/picture.tcl > $(COMPACT_DIR)/final/floorplan_picture.log 2>&1 \
	    || { tail -20 $(COMPACT_DIR)/final/floorplan_picture.log; exit 1; }
	PICTURE_DEF=$(COMPACT_FINAL) PICTURE_PNG=$(COMPACT_DIR)/final/kokkola_klt.png PICTURE_RESOLUTION=0.2 \
	    $(PICTURE) flow/picture.tcl > $(COMPACT_DIR)/final/picture.log 2>&1 \
	    || { tail -20 $(COMPACT_DIR)/final/picture.log; exit 1; }
	@ls -l $(COMPACT_DIR)/final/floorplan_release15.png $(COMPACT_DIR)/final/floorplan.png \
	    $(COMPACT_DIR)/final/kokkola_klt.png

.PHONY: compact-synth compact-place compact-gds compact-trial compact-classes compact-hold-report \
        compact-clock-report compact-picture

# ---- Views --------------------------------------------------------------------

compact-views: compact-gds
	$(COMPACT_MAKE) views

# The derivative keeps release 1.0's pins on a smaller outline: names,
# directions, layers, edges and order equal release 1.0's, and the outline is
# the derivative's die.
compact-views-check: compact-views $(VIEWS_DIR)/kokkola_klt.lef
	$(COMPACT_MAKE) views-check
	python3 scripts/compare_lef_pin_order.py $(VIEWS_DIR)/kokkola_klt.lef $(COMPACT_DIR)/views/kokkola_klt.lef \
	    $(COMPACT_DIR)/1_floorplan.def

# Pin coordinates of the derivative for the integration notes: the list in
# doc/compact_pins.csv, and the table by port group in the build folder
compact-pin-table: compact-views
	python3 scripts/pin_table.py $(COMPACT_DIR)/views/kokkola_klt.lef doc/compact_pins.csv \
	    > $(COMPACT_DIR)/views/pin_table.rst
	@tail -1 $(COMPACT_DIR)/views/pin_table.rst

.PHONY: compact-views compact-views-check compact-pin-table

# ---- Checks and sign-off ------------------------------------------------------

COMPACT_PLAN := $(COMPACT_DIR)/spare_plan.json

compact-spares-check: compact-gds
	FLOW_GRADE=$(COMPACT_SETTINGS) tclsh scripts/spare_plan.tcl > $(COMPACT_PLAN)
	python3 scripts/check_spares.py $(COMPACT_FINAL) $(COMPACT_PLAN)

compact-checks: compact-views
	RESET_XPROP_REGISTERS=$(LOWPOWER_SOURCE)/reset_registers.txt $(COMPACT_MAKE) checks ; status=$$? ; \
	    $(MAKE) --no-print-directory compact-spares-check || status=1 ; exit $$status

# CI's part: the spare check on the stitched placement
compact-place-spares: compact-place
	FLOW_GRADE=$(COMPACT_SETTINGS) tclsh scripts/spare_plan.tcl > $(COMPACT_PLAN)
	python3 scripts/check_spares.py --placement $(COMPACT_DIR)/5_stitch.def $(COMPACT_PLAN)

compact-floorplan-check: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) floorplan-check

compact-early: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) early

compact-equivalence: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) equivalence

compact-signoff: compact-views
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) ; status=$$? ; \
	    $(MAKE) --no-print-directory compact-checks || status=1 ; exit $$status

.PHONY: compact-spares-check compact-checks compact-place-spares compact-floorplan-check compact-early \
        compact-equivalence compact-signoff

endif

# Routing congestion map of a floorplan variant's placement (run R28) or,
# with COMPACT_FLOORPLAN empty, of the release's own
COMPACT_MAP_DIR = $(if $(COMPACT_FLOORPLAN),$(COMPACT_DIR)_$(COMPACT_FLOORPLAN),$(COMPACT_DIR))
compact-congestion:
	@test -f $(COMPACT_MAP_DIR)/7_cts.def || { echo "FAIL congestion: no $(COMPACT_MAP_DIR)/7_cts.def"; exit 1; }
	@mkdir -p $(COMPACT_MAP_DIR)/reports
	FLOW_GRADE=$(COMPACT_SETTINGS) CONGESTION_DEF=$(COMPACT_MAP_DIR)/7_cts.def \
	    CONGESTION_CSV=$(COMPACT_MAP_DIR)/reports/congestion_map.csv $(PICTURE_GUI) flow/congestion.tcl \
	    > $(COMPACT_MAP_DIR)/reports/congestion_map.log 2>&1 || { tail -20 $(COMPACT_MAP_DIR)/reports/congestion_map.log; exit 1; }
	python3 scripts/congestion_map.py $(COMPACT_MAP_DIR)/reports/congestion_map.csv $(COMPACT_MAP_DIR)/7_cts.def \
	    $(COMPACT_MAP_DIR)/reports/congestion_map.png $(notdir $(COMPACT_MAP_DIR))

# Placement of a floorplan variant (or the release's own) after the tree,
# with the slot registers, pixel bus stages and control units highlighted
compact-placement-picture:
	@test -f $(COMPACT_MAP_DIR)/7_cts.def || { echo "FAIL picture: no $(COMPACT_MAP_DIR)/7_cts.def"; exit 1; }
	PICTURE_DEF=$(COMPACT_MAP_DIR)/7_cts.def PICTURE_PNG=$(COMPACT_MAP_DIR)/reports/placement.png \
	    PICTURE_RESOLUTION=0.25 PICTURE_PLACEMENT=$(COMPACT_MAP_DIR)/slot_map.tsv $(PICTURE_GUI) flow/picture.tcl \
	    > $(COMPACT_MAP_DIR)/reports/placement_picture.log 2>&1 \
	    || { tail -20 $(COMPACT_MAP_DIR)/reports/placement_picture.log; exit 1; }
	@grep -h "^picture:" $(COMPACT_MAP_DIR)/reports/placement_picture.log || true

.PHONY: compact-congestion compact-placement-picture
