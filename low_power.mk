# =============================================================================
# low_power.mk
# Release 1.5, power recovery in the 1.2 GHz grade
# =============================================================================
# Included by the Makefile. Release 1.5 implements release 1.4's patched
# sources with the patches in eco/low_power again at the grade's period, by
# release 1.3's rules and spare clusters, in a sub-make on its build folder.

LOWPOWER_SOURCE   := eco/low_power
LOWPOWER_DIR      := build/kokkola_klt_low_power
LOWPOWER_COPY     := $(LOWPOWER_DIR)/src
LOWPOWER_PATCHES  := $(wildcard $(LOWPOWER_SOURCE)/rtl.patch $(LOWPOWER_SOURCE)/cases.patch)
LOWPOWER_DESIGN   := $(LOWPOWER_SOURCE)/design.json
LOWPOWER_SETTINGS := flow/settings_low_power.tcl
LOWPOWER_CONFIG   := signoff/kokkola_klt_low_power.toml
LOWPOWER_FINAL    := $(LOWPOWER_DIR)/final/kokkola_klt.def
LOWPOWER_CASES    := $(LOWPOWER_SOURCE)/cases
LOWPOWER_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOWPOWER_DESIGN)"))["files"]))')

LOWPOWER_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(LOWPOWER_DIR) RTL_FILES="$(LOWPOWER_RTL)" \
                         DESIGN_FILE=$(LOWPOWER_DESIGN) FLOW_GRADE=$(LOWPOWER_SETTINGS) \
                         SIGNOFF_CONFIG=$(LOWPOWER_CONFIG) FLOW_PIN_DEF=$(GRADE_PINS)

ifeq ($(BUILD_DIR),$(RELEASE_DIR))

all: lowpower-gds
views: lowpower-views
views-check: lowpower-views-check

# ---- Patched sources ------------------------------------------------------------

$(LOWPOWER_COPY)/sources.stamp: $(MAXITER_COPY)/patched FORCE
	$(call stamp,$(LOWPOWER_PATCHES) $(MAXITER_COPY)/patched $(wildcard $(MAXITER_COPY)/rtl/*.sv \
	    $(MAXITER_COPY)/tb/* $(MAXITER_COPY)/model/*))

$(LOWPOWER_COPY)/patched: $(LOWPOWER_COPY)/sources.stamp
	rm -rf $(LOWPOWER_COPY)/rtl $(LOWPOWER_COPY)/tb $(LOWPOWER_COPY)/model
	mkdir -p $(LOWPOWER_COPY)
	cp -r $(MAXITER_COPY)/rtl $(MAXITER_COPY)/tb $(MAXITER_COPY)/model $(LOWPOWER_COPY)/
	for patch in $(LOWPOWER_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(LOWPOWER_COPY) < $$patch || exit 1; \
	done
	touch $@

lowpower-sources: $(LOWPOWER_COPY)/patched

# The patches leave the bench and the model's function as release 1.4 has
# them: only the RTL and the case generator may differ.
lowpower-unchanged-check: $(LOWPOWER_COPY)/patched
	diff -r $(MAXITER_COPY)/tb $(LOWPOWER_COPY)/tb
	for file in klt_model.c klt_model.h check_model.c Makefile; do \
	    cmp $(MAXITER_COPY)/model/$$file $(LOWPOWER_COPY)/model/$$file || exit 1; \
	done
	@echo "PASS lowpower unchanged: bench and model equal release 1.4's"

.PHONY: lowpower-sources lowpower-unchanged-check

# ---- Cases ----------------------------------------------------------------------

LOWPOWER_MODEL := $(LOWPOWER_DIR)/model
LOWPOWER_REGEN := $(LOWPOWER_DIR)/cases_regen

# Every case that the patched generator writes must equal its committed
# copy: the new regrid case in $(LOWPOWER_CASES), the cap cases in
# $(MAXITER_CASES) and the rest in tests/cases.
lowpower-cases-check: $(LOWPOWER_COPY)/patched
	$(MAKE) -C $(LOWPOWER_COPY)/model $(CURDIR)/$(LOWPOWER_MODEL)/gen_cases BUILD=$(CURDIR)/$(LOWPOWER_MODEL)
	rm -rf $(LOWPOWER_REGEN)
	mkdir -p $(LOWPOWER_REGEN)
	$(LOWPOWER_MODEL)/gen_cases $(LOWPOWER_REGEN)
	diff -r $(LOWPOWER_CASES)/regrid $(LOWPOWER_REGEN)/regrid
	count=0; \
	for name in $$(ls $(LOWPOWER_REGEN)); do \
	    test "$$name" != regrid || continue; \
	    if [ -d $(MAXITER_CASES)/$$name ]; then diff -r $(MAXITER_CASES)/$$name $(LOWPOWER_REGEN)/$$name || exit 1; \
	    else diff -r tests/cases/$$name $(LOWPOWER_REGEN)/$$name || exit 1; fi; \
	    count=$$((count + 1)); \
	done; \
	echo "PASS lowpower cases: regrid/short and $$count earlier cases as generated"

# The release's twelve bench runs, the cap run and the regrid case, in four
# states with the RTL's assertions. Sign-off's bench takes at most twelve
# runs, so the last two run here.
LOWPOWER_EXTRA_RUNS := "+test=max_iter +seed=13" "+test=short +seed=14 +cases=$(LOWPOWER_CASES)/regrid"
LOWPOWER_RUNS        = BENCH_SIMULATE="$(BENCH_SIMULATE)" scripts/run_release_bench.sh $(LOWPOWER_DESIGN)

lowpower-bench-assertions: $(LOWPOWER_COPY)/patched
	$(LOWPOWER_RUNS) $(LOWPOWER_COPY)/rtl $(LOWPOWER_COPY)/tb $(LOWPOWER_DIR)/bench_sim $(LOWPOWER_EXTRA_RUNS)

# Each mutant of the new logic goes on a copy of the patched RTL, and the
# same runs must fail on it. The RTL's assertions stay on, since one of them
# holds the reset term that no bench run can see (review row W2).
LOWPOWER_MUTANTS := $(wildcard $(LOWPOWER_SOURCE)/mutants/*.patch)

lowpower-mutant-test: $(LOWPOWER_COPY)/patched
	@test -n "$(LOWPOWER_MUTANTS)" || { echo "FAIL lowpower mutants: none in $(LOWPOWER_SOURCE)/mutants"; exit 1; }
	@rm -rf $(LOWPOWER_DIR)/mutants
	@$(LOWPOWER_RUNS) $(LOWPOWER_COPY)/rtl $(LOWPOWER_COPY)/tb $(LOWPOWER_DIR)/mutants/none $(LOWPOWER_EXTRA_RUNS) \
	    > /dev/null || { echo "FAIL lowpower mutants: the runs fail without a mutant"; exit 1; }
	@survived=0; \
	for mutant in $(LOWPOWER_MUTANTS); do \
	    name=$$(basename $$mutant .patch); folder=$(LOWPOWER_DIR)/mutants/$$name; \
	    mkdir -p $$folder; cp -r $(LOWPOWER_COPY)/rtl $$folder/; \
	    patch -p1 --no-backup-if-mismatch -s -d $$folder < $$mutant || { echo "FAIL: mutant $$name does not apply"; exit 1; }; \
	    if diff -rq $(LOWPOWER_COPY)/rtl $$folder/rtl > /dev/null; then echo "FAIL: mutant $$name changes nothing"; exit 1; fi; \
	    if $(LOWPOWER_RUNS) $$folder/rtl $(LOWPOWER_COPY)/tb $$folder/logs $(LOWPOWER_EXTRA_RUNS) > $$folder/summary.txt; then \
	        echo "mutant $$name SURVIVED"; survived=$$((survived + 1)); \
	    else \
	        echo "mutant $$name caught by $$(grep -c '^FAIL' $$folder/summary.txt) runs:" \
	            "$$(grep '^FAIL' $$folder/summary.txt | cut -d' ' -f2 | tr '\n' ' ')"; \
	    fi; \
	done; \
	total=$$(echo $(LOWPOWER_MUTANTS) | wc -w); \
	if [ $$survived -eq 0 ]; then echo "PASS lowpower mutants: $$total of $$total caught"; \
	else echo "FAIL lowpower mutants: $$survived of $$total survived"; exit 1; fi

.PHONY: lowpower-cases-check lowpower-bench-assertions lowpower-mutant-test

# ---- Layout -------------------------------------------------------------------

LOWPOWER_INPUTS := $(LOWPOWER_COPY)/patched $(BUILD_DIR)/1_floorplan.odb

lowpower-synth: $(LOWPOWER_COPY)/patched
	$(LOWPOWER_MAKE) synth

# CI's part of the flow: global placement and the stitched chains
lowpower-place: $(LOWPOWER_INPUTS)
	$(LOWPOWER_MAKE) stitch

lowpower-gds: $(LOWPOWER_INPUTS)
	$(LOWPOWER_MAKE) gds

lowpower-classes: lowpower-gds
	@mkdir -p $(LOWPOWER_DIR)/reports
	CLASS_DESIGN=$(LOWPOWER_DIR)/final/kokkola_klt.odb CLASS_REPORT=$(LOWPOWER_DIR)/reports/classes.rpt \
	    FLOW_GRADE=$(LOWPOWER_SETTINGS) FLOW_BUILD=$(LOWPOWER_DIR) $(LAYOUT) scripts/timing_classes.tcl \
	    > $(LOWPOWER_DIR)/reports/classes.log 2>&1 || { tail -20 $(LOWPOWER_DIR)/reports/classes.log; exit 1; }
	@head -12 $(LOWPOWER_DIR)/reports/classes.rpt

lowpower-hold-report: lowpower-gds
	$(LOWPOWER_MAKE) hold_report

lowpower-clock-report: lowpower-gds
	$(LOWPOWER_MAKE) clock_report

# The final layout with the SRAM clock gates highlighted
lowpower-picture: lowpower-gds
	PICTURE_DEF=$(LOWPOWER_FINAL) PICTURE_PNG=$(LOWPOWER_DIR)/final/clock_gates.png PICTURE_RESOLUTION=0.2 \
	    PICTURE_CELLS='*u_gb?.u_clock_gate.u_icg *u_tm.u_clock_gate.u_icg *u_wb?.u_clock_gate.u_icg' \
	    $(PICTURE_GUI) flow/picture.tcl > $(LOWPOWER_DIR)/final/picture.log 2>&1 \
	    || { tail -20 $(LOWPOWER_DIR)/final/picture.log; exit 1; }
	@grep "^picture:" $(LOWPOWER_DIR)/final/picture.log

.PHONY: lowpower-synth lowpower-place lowpower-gds lowpower-classes lowpower-hold-report lowpower-clock-report \
        lowpower-picture

# ---- Views --------------------------------------------------------------------

lowpower-views: lowpower-gds
	$(LOWPOWER_MAKE) views

lowpower-views-check: lowpower-views $(VIEWS_DIR)/kokkola_klt.lef
	$(LOWPOWER_MAKE) views-check
	python3 scripts/compare_lef_pins.py $(VIEWS_DIR)/kokkola_klt.lef $(LOWPOWER_DIR)/views/kokkola_klt.lef

.PHONY: lowpower-views lowpower-views-check

# ---- Checks and sign-off ------------------------------------------------------

LOWPOWER_PLAN := $(LOWPOWER_DIR)/spare_plan.json

# Spares by kind and each register's distance from a full cluster
lowpower-spares-check: lowpower-gds
	FLOW_GRADE=$(LOWPOWER_SETTINGS) tclsh scripts/spare_plan.tcl > $(LOWPOWER_PLAN)
	python3 scripts/check_spares.py $(LOWPOWER_FINAL) $(LOWPOWER_PLAN)

lowpower-checks: lowpower-views
	RESET_XPROP_REGISTERS=$(LOWPOWER_SOURCE)/reset_registers.txt $(LOWPOWER_MAKE) checks ; status=$$? ; \
	    $(MAKE) --no-print-directory lowpower-spares-check || status=1 ; exit $$status

# CI's part: the same check on the stitched placement, where repair and
# hold cells are still to come, so the share is left to the routed layout
lowpower-place-spares: lowpower-place
	FLOW_GRADE=$(LOWPOWER_SETTINGS) tclsh scripts/spare_plan.tcl > $(LOWPOWER_PLAN)
	python3 scripts/check_spares.py --placement $(LOWPOWER_DIR)/5_stitch.def $(LOWPOWER_PLAN)

lowpower-floorplan-check: $(LOWPOWER_INPUTS)
	$(LOWPOWER_MAKE) floorplan-check

lowpower-early: $(LOWPOWER_INPUTS)
	$(LOWPOWER_MAKE) early

lowpower-equivalence: $(LOWPOWER_INPUTS)
	$(LOWPOWER_MAKE) equivalence

# The locked bench with every run of the release, on its RTL
lowpower-bench: $(LOWPOWER_COPY)/patched
	signoff run $(LOWPOWER_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	    --out build/signoff/lowpower_bench

lowpower-signoff: lowpower-views
	signoff run $(LOWPOWER_CONFIG) -j $(SIGNOFF_JOBS) ; status=$$? ; \
	    $(MAKE) --no-print-directory lowpower-checks || status=1 ; exit $$status

.PHONY: lowpower-spares-check lowpower-place-spares lowpower-checks lowpower-floorplan-check lowpower-early lowpower-equivalence \
        lowpower-bench lowpower-signoff

endif
