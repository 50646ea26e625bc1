# =============================================================================
# grade.mk
# Release 1.2, the 1.2 GHz speed grade of release 1.1
# =============================================================================
# Included by the Makefile. The grade is a new implementation of release
# 1.1's patched sources, built by the release's own rules in a sub-make on
# its build folder, with its own layout settings and sign-off configuration.

GRADE_DIR      := build/kokkola_klt_1200
GRADE_SETTINGS := flow/settings_1200.tcl
GRADE_DESIGN   := design_1200.json
GRADE_CONFIG   := signoff/kokkola_klt_1200.toml
GRADE_PINS     := $(RELEASE_DIR)/1_floorplan.def
GRADE_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_DIR) RTL_FILES="$(ECO_RTL)" \
                      DESIGN_FILE=$(GRADE_DESIGN) FLOW_GRADE=$(GRADE_SETTINGS) SIGNOFF_CONFIG=$(GRADE_CONFIG) \
                      FLOW_PIN_DEF=$(GRADE_PINS)

ifeq ($(BUILD_DIR),$(RELEASE_DIR))

all: grade-gds
views: grade-views
views-check: grade-views-check

.PHONY: grade-synth grade-place grade-gds grade-views grade-views-check grade-checks grade-signoff \
        grade-floorplan-check grade-early grade-equivalence grade-classes grade-hold-report grade-clock-report grade-bench

# ---- Layout -------------------------------------------------------------------

# Every pin is copied from release 1.0's floorplan, which is built first
GRADE_SOURCES := $(ECO_COPY)/patched $(BUILD_DIR)/1_floorplan.odb

grade-synth: $(ECO_COPY)/patched
	$(GRADE_MAKE) synth

# CI's part of the flow: global placement and the stitched chains
grade-place: $(GRADE_SOURCES)
	$(GRADE_MAKE) stitch

grade-gds: $(GRADE_SOURCES)
	$(GRADE_MAKE) gds

# Endpoint classes of the setup misses on the final layout, with its own
# extraction
grade-classes: grade-gds
	@mkdir -p $(GRADE_DIR)/reports
	CLASS_DESIGN=$(GRADE_DIR)/final/kokkola_klt.odb CLASS_REPORT=$(GRADE_DIR)/reports/classes.rpt \
	    FLOW_GRADE=$(GRADE_SETTINGS) FLOW_BUILD=$(GRADE_DIR) $(LAYOUT) scripts/timing_classes.tcl \
	    > $(GRADE_DIR)/reports/classes.log 2>&1 || { tail -20 $(GRADE_DIR)/reports/classes.log; exit 1; }
	@head -12 $(GRADE_DIR)/reports/classes.rpt

grade-hold-report: grade-gds
	$(GRADE_MAKE) hold_report

grade-clock-report: grade-gds
	$(GRADE_MAKE) clock_report

# ---- Views --------------------------------------------------------------------

grade-views: grade-gds
	$(GRADE_MAKE) views

# The grade drops into release 1.0's place in the floorplan, so its abstract
# must have the same outline and pins.
grade-views-check: grade-views $(VIEWS_DIR)/kokkola_klt.lef
	$(GRADE_MAKE) views-check
	python3 scripts/compare_lef_pins.py $(VIEWS_DIR)/kokkola_klt.lef $(GRADE_DIR)/views/kokkola_klt.lef

# ---- Checks and sign-off ------------------------------------------------------

# The four-state check runs on release 1.1's RTL, whose registers it lists
grade-checks: grade-views
	RESET_XPROP_REGISTERS=$(ECO_SOURCE)/reset_registers.txt $(GRADE_MAKE) checks

grade-floorplan-check: $(GRADE_SOURCES)
	$(GRADE_MAKE) floorplan-check

grade-early: $(GRADE_SOURCES)
	$(GRADE_MAKE) early

grade-equivalence: $(GRADE_SOURCES)
	$(GRADE_MAKE) equivalence

grade-bench: $(ECO_COPY)/patched
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/grade_bench

grade-signoff: grade-views
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) ; status=$$? ; \
	    $(MAKE) --no-print-directory grade-checks || status=1 ; exit $$status

endif
