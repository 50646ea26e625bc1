# =============================================================================
# slot7_hold.mk
# Release 1.8, release 1.7 with fewer hold cells
# =============================================================================
# Included by the Makefile. Release 1.8 lays out release 1.7's patched
# sources again on release 1.7's outline, in a sub-make on its own build
# folder.

SLOT7_HOLD_DIR      := build/kokkola_klt_slot7_hold
SLOT7_HOLD_SETTINGS := flow/settings_slot7_hold.tcl
SLOT7_HOLD_CONFIG   := signoff/kokkola_klt_slot7_hold.toml
SLOT7_HOLD_FINAL    := $(SLOT7_HOLD_DIR)/final/kokkola_klt.def

ifeq ($(BUILD_DIR),$(RELEASE_DIR))

SLOT7_HOLD_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SLOT7_HOLD_DIR) RTL_FILES="$(SLOT7_RTL)" \
                      DESIGN_FILE=$(SLOT7_DESIGN) FLOW_GRADE=$(SLOT7_HOLD_SETTINGS) \
                      SIGNOFF_CONFIG=$(SLOT7_HOLD_CONFIG) FLOW_PIN_DEF=$(GRADE_PINS) \
                      FLOW_FLOORPLAN_SCRIPTS="$(SLOT7_SCRIPTS)" SLOT7_THREADS=$(TOOL_THREADS) \
                      VIEWS_MODEL_SDC="$(SLOT7_MODEL_SDC)"

all: slot7-hold-gds
views: slot7-hold-views
views-check: slot7-hold-views-check

# ---- Layout -------------------------------------------------------------------

slot7-hold-synth: $(SLOT7_INPUTS)
	$(SLOT7_HOLD_MAKE) synth

slot7-hold-place: $(SLOT7_INPUTS)
	$(SLOT7_HOLD_MAKE) stitch

slot7-hold-grt: $(SLOT7_INPUTS)
	$(SLOT7_HOLD_MAKE) grt

slot7-hold-gds: $(SLOT7_INPUTS)
	$(SLOT7_HOLD_MAKE) gds

# Hold cells by class and cause, with the SRAM check derates, of the final
# layout or of the stage that SLOT7_HOLD_STAGE names (8_grt), in the folder
# that SLOT7_HOLD_FOLDER names (release 1.7's for a comparison at one
# stage, or an attempt's saved folder)
SLOT7_HOLD_STAGE  ?=
SLOT7_HOLD_FOLDER ?= $(SLOT7_HOLD_DIR)
SLOT7_HOLD_DB      = $(if $(SLOT7_HOLD_STAGE),$(SLOT7_HOLD_FOLDER)/$(SLOT7_HOLD_STAGE).odb,$(SLOT7_HOLD_FOLDER)/final/kokkola_klt.odb)
SLOT7_HOLD_NAME    = hold_classes$(if $(SLOT7_HOLD_STAGE),_$(SLOT7_HOLD_STAGE))

slot7-hold-cells:
	@test -f $(SLOT7_HOLD_DB) || { echo "FAIL hold report: no $(SLOT7_HOLD_DB)"; exit 1; }
	@mkdir -p $(SLOT7_HOLD_FOLDER)/reports
	HOLD_SDC_EXTRA="$(SLOT7_CLASS_SDC)" HOLD_DESIGN=$(SLOT7_HOLD_DB) \
	    HOLD_REPORT=$(SLOT7_HOLD_FOLDER)/reports/$(SLOT7_HOLD_NAME).rpt FLOW_BUILD=$(SLOT7_HOLD_FOLDER) \
	    FLOW_GRADE=$(SLOT7_HOLD_SETTINGS) SLOT7_THREADS=$(TOOL_THREADS) $(LAYOUT) scripts/hold_report.tcl \
	    > $(SLOT7_HOLD_FOLDER)/reports/$(SLOT7_HOLD_NAME).log 2>&1 \
	    || { tail -20 $(SLOT7_HOLD_FOLDER)/reports/$(SLOT7_HOLD_NAME).log; exit 1; }
	@grep "^hold_report:" $(SLOT7_HOLD_FOLDER)/reports/$(SLOT7_HOLD_NAME).log

# Setup at SS and hold at FF by endpoint class, of the final layout or of
# the stage that SLOT7_HOLD_STAGE names
slot7-hold-classes: $(if $(SLOT7_HOLD_STAGE),,slot7-hold-gds)
	@mkdir -p $(SLOT7_HOLD_DIR)/reports
	for corner in slow fast; do \
	    CLASS_DESIGN=$(if $(SLOT7_HOLD_STAGE),$(SLOT7_HOLD_DIR)/$(SLOT7_HOLD_STAGE).odb,$(SLOT7_HOLD_DIR)/final/kokkola_klt.odb) \
	        CLASS_CORNER=$$corner CLASS_SDC_EXTRA="$(SLOT7_CLASS_SDC)" \
	        CLASS_REPORT=$(SLOT7_HOLD_DIR)/reports/classes_$$corner$(SLOT7_HOLD_STAGE).rpt \
	        FLOW_GRADE=$(SLOT7_HOLD_SETTINGS) FLOW_BUILD=$(SLOT7_HOLD_DIR) SLOT7_THREADS=$(TOOL_THREADS) \
	        $(LAYOUT) scripts/timing_classes.tcl > $(SLOT7_HOLD_DIR)/reports/classes_$$corner.log 2>&1 \
	        || { tail -20 $(SLOT7_HOLD_DIR)/reports/classes_$$corner.log; exit 1; } ; \
	    head -12 $(SLOT7_HOLD_DIR)/reports/classes_$$corner$(SLOT7_HOLD_STAGE).rpt ; \
	done

slot7-hold-clock-report: slot7-hold-gds
	$(SLOT7_HOLD_MAKE) clock_report

# Release 1.7's routed layout and release 1.8's, at 0.2 um a pixel, with the
# hold cells and their nets highlighted
slot7-hold-picture: slot7-hold-gds slot7-gds
	PICTURE_DEF=$(SLOT7_FINAL) PICTURE_PNG=$(SLOT7_HOLD_DIR)/final/hold_cells_release17.png \
	    PICTURE_RESOLUTION=0.2 PICTURE_CELLS='hold[0-9]*' FLOW_GRADE=$(SLOT7_SETTINGS) \
	    $(PICTURE_GUI) flow/picture.tcl > $(SLOT7_HOLD_DIR)/final/picture17.log 2>&1 \
	    || { tail -20 $(SLOT7_HOLD_DIR)/final/picture17.log; exit 1; }
	PICTURE_DEF=$(SLOT7_HOLD_FINAL) PICTURE_PNG=$(SLOT7_HOLD_DIR)/final/hold_cells.png \
	    PICTURE_RESOLUTION=0.2 PICTURE_CELLS='hold[0-9]*' FLOW_GRADE=$(SLOT7_HOLD_SETTINGS) \
	    $(PICTURE_GUI) flow/picture.tcl > $(SLOT7_HOLD_DIR)/final/picture.log 2>&1 \
	    || { tail -20 $(SLOT7_HOLD_DIR)/final/picture.log; exit 1; }
	@grep -h "^picture:" $(SLOT7_HOLD_DIR)/final/picture17.log $(SLOT7_HOLD_DIR)/final/picture.log

.PHONY: slot7-hold-synth slot7-hold-place slot7-hold-grt slot7-hold-gds slot7-hold-cells \
        slot7-hold-classes slot7-hold-clock-report slot7-hold-picture

# ---- Views --------------------------------------------------------------------

slot7-hold-views: slot7-hold-gds
	$(SLOT7_HOLD_MAKE) views

slot7-hold-views-check: slot7-hold-views $(VIEWS_DIR)/kokkola_klt.lef
	$(SLOT7_HOLD_MAKE) views-check
	python3 scripts/compare_lef_pin_order.py $(VIEWS_DIR)/kokkola_klt.lef $(SLOT7_HOLD_DIR)/views/kokkola_klt.lef \
	    $(SLOT7_HOLD_DIR)/1_floorplan.def
	python3 scripts/compare_lef_pin_order.py $(SLOT7_DIR)/views/kokkola_klt.lef $(SLOT7_HOLD_DIR)/views/kokkola_klt.lef \
	    $(SLOT7_DIR)/1_floorplan.def

.PHONY: slot7-hold-views slot7-hold-views-check

# ---- Checks and sign-off ------------------------------------------------------

SLOT7_HOLD_PLAN := $(SLOT7_HOLD_DIR)/spare_plan.json

slot7-hold-spares-check: slot7-hold-gds
	FLOW_GRADE=$(SLOT7_HOLD_SETTINGS) tclsh scripts/spare_plan.tcl > $(SLOT7_HOLD_PLAN)
	python3 scripts/check_spares.py $(SLOT7_HOLD_FINAL) $(SLOT7_HOLD_PLAN)

slot7-hold-checks: slot7-hold-views
	RESET_XPROP_REGISTERS=$(SLOT7_SOURCE)/reset_registers.txt $(SLOT7_HOLD_MAKE) checks ; status=$$? ; \
	    $(MAKE) --no-print-directory slot7-hold-spares-check || status=1 ; exit $$status

slot7-hold-place-spares: slot7-hold-place
	FLOW_GRADE=$(SLOT7_HOLD_SETTINGS) tclsh scripts/spare_plan.tcl > $(SLOT7_HOLD_PLAN)
	python3 scripts/check_spares.py --placement $(SLOT7_HOLD_DIR)/5_stitch.def $(SLOT7_HOLD_PLAN)

slot7-hold-floorplan-check: $(SLOT7_INPUTS)
	$(SLOT7_HOLD_MAKE) floorplan-check

slot7-hold-early: $(SLOT7_INPUTS)
	$(SLOT7_HOLD_MAKE) early

slot7-hold-equivalence: $(SLOT7_INPUTS)
	$(SLOT7_HOLD_MAKE) equivalence

slot7_hold-views: slot7-hold-views

slot7_hold-checks: slot7-hold-checks

slot7-hold-signoff: slot7-hold-views
	signoff run $(SLOT7_HOLD_CONFIG) -j $(SIGNOFF_JOBS) ; status=$$? ; \
	    $(MAKE) --no-print-directory slot7-hold-checks || status=1 ; exit $$status

.PHONY: slot7-hold-spares-check slot7-hold-checks slot7-hold-place-spares slot7-hold-floorplan-check \
        slot7-hold-early slot7-hold-equivalence slot7_hold-views slot7_hold-checks slot7-hold-signoff

endif
