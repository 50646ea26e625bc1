# =============================================================================
# spares.mk
# Release 1.3, the speed grade with spare cells
# =============================================================================
# Included by the Makefile. Release 1.3 implements release 1.1's patched
# sources again at the grade's period, with spare-cell clusters, by the
# release's own rules in a sub-make on its build folder.

SPARES_DIR      := build/kokkola_klt_spares
SPARES_SETTINGS := flow/settings_spares.tcl
SPARES_DESIGN   := design_spares.json
SPARES_CONFIG   := signoff/kokkola_klt_spares.toml
SPARES_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(SPARES_DIR) RTL_FILES="$(ECO_RTL)" \
                       DESIGN_FILE=$(SPARES_DESIGN) FLOW_GRADE=$(SPARES_SETTINGS) SIGNOFF_CONFIG=$(SPARES_CONFIG) \
                       FLOW_PIN_DEF=$(GRADE_PINS)

ifeq ($(BUILD_DIR),$(RELEASE_DIR))

all: spares-gds
views: spares-views
views-check: spares-views-check

.PHONY: spares-synth spares-place spares-gds spares-views spares-views-check spares-checks spares-signoff \
        spares-floorplan-check spares-early spares-equivalence spares-classes spares-hold-report \
        spares-clock-report spares-picture spares-check spares-check-test spares-place-check \
        sram-checks

# ---- Layout -------------------------------------------------------------------

spares-synth: $(ECO_COPY)/patched
	$(SPARES_MAKE) synth

spares-place: $(GRADE_SOURCES)
	$(SPARES_MAKE) stitch

spares-gds: $(GRADE_SOURCES)
	$(SPARES_MAKE) gds

spares-classes: spares-gds
	@mkdir -p $(SPARES_DIR)/reports
	CLASS_DESIGN=$(SPARES_DIR)/final/kokkola_klt.odb CLASS_REPORT=$(SPARES_DIR)/reports/classes.rpt \
	    FLOW_GRADE=$(SPARES_SETTINGS) FLOW_BUILD=$(SPARES_DIR) $(LAYOUT) scripts/timing_classes.tcl \
	    > $(SPARES_DIR)/reports/classes.log 2>&1 || { tail -20 $(SPARES_DIR)/reports/classes.log; exit 1; }
	@head -12 $(SPARES_DIR)/reports/classes.rpt

spares-picture: spares-gds
	$(SPARES_MAKE) final_picture

spares-hold-report: spares-gds
	$(SPARES_MAKE) hold_report

spares-clock-report: spares-gds
	$(SPARES_MAKE) clock_report

# ---- Views --------------------------------------------------------------------

spares-views: spares-gds
	$(SPARES_MAKE) views

spares-views-check: spares-views $(VIEWS_DIR)/kokkola_klt.lef
	$(SPARES_MAKE) views-check
	python3 scripts/compare_lef_pins.py $(VIEWS_DIR)/kokkola_klt.lef $(SPARES_DIR)/views/kokkola_klt.lef

# ---- Checks and sign-off ------------------------------------------------------

# Spares by kind and each register's distance from a full cluster
spares-check: spares-gds
	FLOW_GRADE=$(SPARES_SETTINGS) tclsh scripts/spare_plan.tcl > $(SPARES_DIR)/spare_plan.json
	python3 scripts/check_spares.py $(SPARES_DIR)/final/kokkola_klt.def $(SPARES_DIR)/spare_plan.json

# CI's part: the same check on the stitched placement, where repair and
# hold cells are still to come, so the share is left to the routed layout
spares-place-check: spares-place
	FLOW_GRADE=$(SPARES_SETTINGS) tclsh scripts/spare_plan.tcl > $(SPARES_DIR)/spare_plan.json
	python3 scripts/check_spares.py --placement $(SPARES_DIR)/5_stitch.def $(SPARES_DIR)/spare_plan.json

# The check passes a good layout and fails two broken ones
spares-check-test:
	tests/spares/run.sh

# The ECO check passes the trial ECO and fails inputs derived from it
spares-eco-check-test:
	tests/spares_eco/run.sh

# The released layouts of 1.0, 1.1 and 1.2, timed with the derated SRAM
# checks of release 1.3 by the class script, setup at SS and hold at FF
RELEASED_TIMING := kokkola_klt:941 kokkola_klt_handoff:941 kokkola_klt_1200:833

sram-checks: gds eco-gds grade-gds
	@mkdir -p build/sram_checks
	for entry in $(RELEASED_TIMING); do \
	    name=$${entry%%:*} ; period=$${entry##*:} ; \
	    for corner in slow fast; do \
	        CLASS_DESIGN=build/$$name/final/kokkola_klt.odb CLASS_PERIOD=$$period CLASS_CORNER=$$corner \
	            CLASS_SDC_EXTRA=constraints/kokkola_klt_sram_checks.sdc \
	            CLASS_REPORT=build/sram_checks/$${name}_$$corner.rpt FLOW_BUILD=build/sram_checks \
	            $(LAYOUT) scripts/timing_classes.tcl > build/sram_checks/$${name}_$$corner.log 2>&1 \
	            || { tail -20 build/sram_checks/$${name}_$$corner.log; exit 1; } ; \
	        grep -H "^sram_input" build/sram_checks/$${name}_$$corner.rpt || exit 1 ; \
	    done ; \
	done

spares-checks: spares-views
	RESET_XPROP_REGISTERS=$(ECO_SOURCE)/reset_registers.txt $(SPARES_MAKE) checks ; status=$$? ; \
	    $(MAKE) --no-print-directory spares-check || status=1 ; exit $$status

spares-floorplan-check: $(GRADE_SOURCES)
	$(SPARES_MAKE) floorplan-check

spares-early: $(GRADE_SOURCES)
	$(SPARES_MAKE) early

spares-equivalence: $(GRADE_SOURCES)
	$(SPARES_MAKE) equivalence

spares-signoff: spares-views
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) ; status=$$? ; \
	    $(MAKE) --no-print-directory spares-checks || status=1 ; exit $$status

endif
