# =============================================================================
# max_iter.mk
# Release 1.4, iteration cap as a metal-only ECO on release 1.3
# =============================================================================
# Included by the Makefile. The patches apply to a copy of release 1.1's
# patched sources, and the mapping stage edits a copy of release 1.3's
# routed database, adding, moving and resizing no cell.

MAXITER_SOURCE   := eco/max_iter
MAXITER_DIR      := build/kokkola_klt_maxiter
MAXITER_COPY     := $(MAXITER_DIR)/src
MAXITER_PATCHES  := $(wildcard $(MAXITER_SOURCE)/rtl.patch $(MAXITER_SOURCE)/model.patch $(MAXITER_SOURCE)/tb.patch)
MAXITER_DESIGN   := $(MAXITER_SOURCE)/design.json
MAXITER_CONFIG   := signoff/kokkola_klt_maxiter.toml
MAXITER_NETLIST  := $(MAXITER_DIR)/synth/kokkola_klt.v
MAXITER_FINAL    := $(MAXITER_DIR)/final/kokkola_klt.def
MAXITER_CASES    := $(MAXITER_SOURCE)/cases
MAXITER_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MAXITER_DESIGN)"))["files"]))')

MAXITER_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(MAXITER_DIR) RTL_FILES="$(MAXITER_RTL)" \
                        DESIGN_FILE=$(MAXITER_DESIGN) FLOW_GRADE=$(SPARES_SETTINGS) SIGNOFF_CONFIG=$(MAXITER_CONFIG) \
                        -o $(MAXITER_FINAL)

ifeq ($(BUILD_DIR),$(RELEASE_DIR))

all: maxiter-gds
views: maxiter-views
views-check: maxiter-views-check

.PHONY: maxiter-sources maxiter-model-check maxiter-cases-check maxiter-bench

# ---- Patched sources ------------------------------------------------------------

$(MAXITER_COPY)/sources.stamp: $(ECO_COPY)/patched FORCE
	$(call stamp,$(MAXITER_PATCHES) $(ECO_COPY)/patched $(wildcard $(ECO_COPY)/rtl/*.sv $(ECO_COPY)/tb/* \
	    $(ECO_COPY)/model/*))

$(MAXITER_COPY)/patched: $(MAXITER_COPY)/sources.stamp
	rm -rf $(MAXITER_COPY)/rtl $(MAXITER_COPY)/tb $(MAXITER_COPY)/model
	mkdir -p $(MAXITER_COPY)
	cp -r $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/model $(MAXITER_COPY)/
	for patch in $(MAXITER_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(MAXITER_COPY) < $$patch || exit 1; \
	done
	touch $@

maxiter-sources: $(MAXITER_COPY)/patched

# ---- Model, cases and bench --------------------------------------------------------

MAXITER_MODEL    := $(MAXITER_DIR)/model
MAXITER_REGEN    := $(MAXITER_DIR)/cases_regen
MAXITER_MUTANTS  := $(wildcard $(MAXITER_SOURCE)/mutants/*.patch)
MAXITER_KIT_GATE  = $(firstword $(wildcard $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v))

maxiter-model-check: $(MAXITER_COPY)/patched
	$(MAKE) -C $(MAXITER_COPY)/model check BUILD=$(CURDIR)/$(MAXITER_MODEL)

# Each case that the patched generator writes must be committed in exactly
# one folder, release 1.1's in tests/cases and the change's in
# $(MAXITER_CASES), and equal it.
maxiter-cases-check: $(MAXITER_COPY)/patched
	$(MAKE) -C $(MAXITER_COPY)/model $(CURDIR)/$(MAXITER_MODEL)/gen_cases BUILD=$(CURDIR)/$(MAXITER_MODEL)
	rm -rf $(MAXITER_REGEN)
	mkdir -p $(MAXITER_REGEN)
	$(MAXITER_MODEL)/gen_cases $(MAXITER_REGEN)
	old=0; new=0; \
	for name in $$(ls $(MAXITER_REGEN)); do \
	    if [ -d $(MAXITER_CASES)/$$name ]; then \
	        test ! -d tests/cases/$$name || { echo "FAIL: case $$name is in both folders"; exit 1; }; \
	        diff -r $(MAXITER_CASES)/$$name $(MAXITER_REGEN)/$$name || exit 1; new=$$((new + 1)); \
	    else \
	        diff -r tests/cases/$$name $(MAXITER_REGEN)/$$name || exit 1; old=$$((old + 1)); \
	    fi; \
	done; \
	for name in $$(ls $(MAXITER_CASES)); do \
	    test -d $(MAXITER_REGEN)/$$name || { echo "FAIL: case $$name is not written by the generator"; exit 1; }; \
	done; \
	test $$new -gt 0 || { echo "FAIL: no case of $(MAXITER_CASES) written"; exit 1; }; \
	echo "PASS maxiter cases: $$old in tests/cases and $$new in $(MAXITER_CASES) as generated"

# The cap run, and the converge run that the sign-off bench carries it in
MAXITER_RUNS := "+test=max_iter +seed=13" "+test=converge +seed=2"

# The runs above with simulator $(1) on RTL folder $(2), logs in $(3).
# Counts the runs with and without BENCH PASS as the last line in passed and
# failed. A random start takes BENCH_RANDOM_START as scripts/run_bench_sim.sh
# does.

define maxiter_runs
mkdir -p $(3); \
printf '%s\n' $(MAXITER_RUNS) > $(3)/runs.txt; \
test -n "$(MAXITER_KIT_GATE)" || { echo "FAIL: no clock gate model in the kit"; exit 1; }; \
period=$$(python3 -c 'import json; print(json.load(open("$(MAXITER_DESIGN)"))["clocks"][0]["period_ns"])') || exit 1; \
sed -e "s|^rtl/|$(2)/|" -e "s|^tb/|$(MAXITER_COPY)/tb/|" $(MAXITER_COPY)/tb/files.f > $(3)/files.f; \
passed=0; failed=0; \
while read -r plusargs; do \
    name=$$(echo "$$plusargs" | tr -d '+' | tr ' /' ',_'); \
    seed=$$(echo "$$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
    start=""; \
    case " $$plusargs " in *" +verilator+rand+reset+2 "*) \
        start_seed=$$(echo "$$plusargs" | sed -n 's/.*+verilator+seed+\([0-9]*\).*/\1/p'); \
        test -n "$$BENCH_RANDOM_START" -a -n "$$start_seed" || { echo "FAIL: $$name needs BENCH_RANDOM_START"; exit 1; }; \
        start=$$(echo "$$BENCH_RANDOM_START" | sed "s/SEED/$$start_seed/g");; \
    esac; \
    $(1) -f $(3)/files.f -v $(MAXITER_KIT_GATE) --top kokkola_klt_tb --seed $${seed:-1} $$start \
        $$plusargs +period_ns=$$period > $(3)/$$name.log 2>&1; \
    status=$$?; \
    last=$$(grep -v '^[[:space:]]*$$' $(3)/$$name.log | tail -1); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
        passed=$$((passed + 1)); \
    else \
        failed=$$((failed + 1)); \
        echo "run $$name failed (exit $$status): $$(grep -m 1 "^BENCH" $(3)/$$name.log || echo "$$last")"; \
        grep -m 3 -A 2 "^ERROR" $(3)/$$name.log | cut -c 1-160; \
    fi; \
done < $(3)/runs.txt
endef

maxiter-bench-assertions: $(MAXITER_COPY)/patched
	@$(call maxiter_runs,$(BENCH_SIMULATE),$(MAXITER_COPY)/rtl,$(MAXITER_DIR)/bench_sim); \
	if [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then \
	    echo "PASS maxiter bench_sim: $$passed of $$passed runs with the cap cases, four states, assertions on"; \
	else \
	    echo "FAIL maxiter bench_sim: $$failed of $$((passed + failed)) runs with the cap cases failed"; exit 1; \
	fi

# Each mutant goes on a copy of the patched RTL, and the new runs must fail
# on it. The runs leave the RTL's assertions out, so only the bench's own
# checks catch a mutant. The unmutated copy must pass the same runs first.
maxiter-mutant-test: $(MAXITER_COPY)/patched
	@test -n "$(MAXITER_MUTANTS)" || { echo "FAIL: no mutant in $(MAXITER_SOURCE)/mutants"; exit 1; }
	@rm -rf $(MAXITER_DIR)/mutants
	@$(call maxiter_runs,$(CHECK_SIMULATE),$(MAXITER_COPY)/rtl,$(MAXITER_DIR)/mutants/none); \
	if [ $$failed -ne 0 ] || [ $$passed -eq 0 ]; then echo "FAIL maxiter mutants: the new runs fail without a mutant"; exit 1; fi; \
	echo "no mutant: $$passed of $$passed runs pass"
	@survived=0; \
	for mutant in $(MAXITER_MUTANTS); do \
	    mutant_name=$$(basename $$mutant .patch); \
	    folder=$(MAXITER_DIR)/mutants/$$mutant_name; \
	    mkdir -p $$folder; cp -r $(MAXITER_COPY)/rtl $$folder/; \
	    patch -p1 --no-backup-if-mismatch -s -d $$folder < $$mutant || { echo "FAIL: mutant $$mutant_name does not apply"; exit 1; }; \
	    if diff -rq $(MAXITER_COPY)/rtl $$folder/rtl > /dev/null; then echo "FAIL: mutant $$mutant_name changes nothing"; exit 1; fi; \
	    echo "mutant $$mutant_name:"; \
	    $(call maxiter_runs,$(CHECK_SIMULATE),$$folder/rtl,$$folder); \
	    if [ $$failed -eq 0 ]; then echo "mutant $$mutant_name SURVIVED"; survived=$$((survived + 1)); \
	    else echo "mutant $$mutant_name caught by $$failed of $$((passed + failed)) runs"; fi; \
	    echo "mutant $$mutant_name: $$(cat $$folder/*.log | grep -c '^ERROR.* cap: ') errors of the bench's iteration cap assertion"; \
	done; \
	total=$$(echo $(MAXITER_MUTANTS) | wc -w); \
	if [ $$survived -eq 0 ]; then echo "PASS maxiter mutants: $$total of $$total caught"; \
	else echo "FAIL maxiter mutants: $$survived of $$total survived"; exit 1; fi

.PHONY: maxiter-model-check maxiter-cases-check maxiter-bench-assertions maxiter-mutant-test

# ---- Synthesis ------------------------------------------------------------------

# The release's own netlist, which sign-off compares the layout with
$(MAXITER_NETLIST): $(MAXITER_COPY)/patched FORCE
	$(MAXITER_MAKE) synth

maxiter-synth: $(MAXITER_NETLIST)

# ---- Gates --------------------------------------------------------------------------

# The hand-written gates against the function, for every input
maxiter-cone-check:
	python3 $(MAXITER_SOURCE)/check_cone.py $(MAXITER_SOURCE)/cone.tcl

# ---- Spare mapping on a copy of the routed database --------------------------------

MAXITER_BASE_ODB := $(SPARES_DIR)/final/kokkola_klt.odb
MAXITER_MAP_INPUTS = $(MAXITER_SOURCE)/cone.tcl $(MAXITER_BASE_ODB) $(MAXITER_SOURCE)/map.tcl \
                     flow/open.tcl flow/constraints.tcl flow/reports.tcl flow/settings.tcl \
                     $(SPARES_SETTINGS) $(LAYOUT_HOOKS) $(SDC_FILES)
MAXITER_MAP      = FLOW_BUILD=$(MAXITER_DIR) ECO_START=$(MAXITER_BASE_ODB) ECO_CONES=$(MAXITER_SOURCE)/cone.tcl \
                   FLOW_GRADE=$(SPARES_SETTINGS) $(LAYOUT) $(MAXITER_SOURCE)/map.tcl

# The spares that the mapping would take, with nothing changed
maxiter-plan: spares-gds
	@mkdir -p $(MAXITER_DIR)
	MAP_PLAN_ONLY=1 $(MAXITER_MAP) > $(MAXITER_DIR)/plan_only.log 2>&1 || { tail -20 $(MAXITER_DIR)/plan_only.log; exit 1; }
	@grep "^map:" $(MAXITER_DIR)/plan_only.log

$(MAXITER_DIR)/map.stamp: spares-gds FORCE
	$(call stamp,$(MAXITER_MAP_INPUTS))

$(MAXITER_DIR)/eco.odb: $(MAXITER_DIR)/map.stamp
	$(MAXITER_MAP) > $(MAXITER_DIR)/eco.log 2>&1 || { tail -20 $(MAXITER_DIR)/eco.log; exit 1; }

# No cell moves, so the base's maps carry over
$(MAXITER_FINAL): $(MAXITER_DIR)/eco.odb
	@mkdir -p $(@D)
	cp $(MAXITER_DIR)/eco.odb $(MAXITER_DIR)/final/kokkola_klt.odb
	cp $(MAXITER_DIR)/eco.def $@
	cp $(SPARES_DIR)/slot_map.tsv $(SPARES_DIR)/scan_order.tsv $(SPARES_DIR)/scan_chains.tsv $(MAXITER_DIR)/

maxiter-layout: $(MAXITER_FINAL)
	@grep "^map" $(MAXITER_DIR)/eco.log

maxiter-gds: $(MAXITER_FINAL) $(MAXITER_NETLIST)
	$(MAXITER_MAKE) gds

.PHONY: maxiter-synth maxiter-cone-check maxiter-plan maxiter-layout maxiter-gds

# The hold step on a copy: a register straight from a gated neighbour's QN
# (review row P6), held to a margin above its slack without the step
maxiter-hold-demo: spares-gds
	rm -rf $(MAXITER_DIR)/hold_demo
	@mkdir -p $(MAXITER_DIR)/hold_demo
	MAP_HOLD_MARGIN=30 FLOW_BUILD=$(MAXITER_DIR)/hold_demo ECO_START=$(MAXITER_BASE_ODB) \
	    ECO_CONES=$(MAXITER_SOURCE)/hold_case.tcl FLOW_GRADE=$(SPARES_SETTINGS) $(LAYOUT) $(MAXITER_SOURCE)/map.tcl \
	    > $(MAXITER_DIR)/hold_demo/eco.log 2>&1 || { tail -20 $(MAXITER_DIR)/hold_demo/eco.log; exit 1; }
	@grep "^map: hold" $(MAXITER_DIR)/hold_demo/eco.log
	@grep -q "^map: hold cell" $(MAXITER_DIR)/hold_demo/eco.log || { echo "FAIL: the hold step added no cell"; exit 1; }

# The used spares and the nets routed again over the final layout
maxiter-picture: $(MAXITER_FINAL)
	PICTURE_DEF=$(MAXITER_FINAL) PICTURE_PNG=$(MAXITER_DIR)/final/eco.png PICTURE_RESOLUTION=0.2 \
	    PICTURE_ECO=$(MAXITER_DIR)/spare_map.tsv \
	    $(PICTURE_GUI) flow/picture.tcl > $(MAXITER_DIR)/final/picture.log 2>&1 \
	    || { tail -20 $(MAXITER_DIR)/final/picture.log; exit 1; }
	@grep "^picture:" $(MAXITER_DIR)/final/picture.log

.PHONY: maxiter-picture

# ---- Changed nets routed below M7 ---------------------------------------------------

# The first round's changed nets routed again on M6 and below, every other
# net held, so that M7 and V6 keep release 1.3's shapes. The inputs are
# left by maxiter-layout. The held wiring as the router saw it must equal
# the edited DEF's on every layer.
MAXITER_LOW_DIR    := $(MAXITER_DIR)/masks
MAXITER_LOW_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
MAXITER_LOW         = ROUTE_LOW_DEF=$(MAXITER_DIR)/map_edit_1.def ROUTE_LOW_NETS=$(MAXITER_DIR)/map_nets_1.txt \
                      ROUTE_LOW_DIR=$(MAXITER_LOW_DIR) FLOW_GRADE=$(SPARES_SETTINGS) \
                      $(subst -threads $(TOOL_THREADS),-threads 4,$(LAYOUT)) $(MAXITER_SOURCE)/route_low.tcl

maxiter-route-low: $(MAXITER_DIR)/map_edit_1.def $(MAXITER_DIR)/map_nets_1.txt
	@mkdir -p $(MAXITER_LOW_DIR)
	for stage in route check timing; do \
	    ROUTE_LOW_STAGE=$$stage $(MAXITER_LOW) > $(MAXITER_LOW_DIR)/$$stage.log 2>&1 \
	        || { tail -20 $(MAXITER_LOW_DIR)/$$stage.log; exit 1; }; \
	done
	@grep -h "^route_low" $(MAXITER_LOW_DIR)/route.log $(MAXITER_LOW_DIR)/check.log $(MAXITER_LOW_DIR)/timing.log
	python3 scripts/compare_masks.py $(MAXITER_DIR)/map_edit_1.def $(MAXITER_LOW_DIR)/route_low_held.def \
	    --hold $(MAXITER_LOW_LAYERS) --report $(MAXITER_LOW_DIR)/held.rpt
	python3 scripts/compare_masks.py $(SPARES_DIR)/final/kokkola_klt.def $(MAXITER_LOW_DIR)/kokkola_klt.def \
	    --hold M7 V6 V7 M8 V8 M9 --only-nets $(MAXITER_DIR)/map_nets_1.txt --report $(MAXITER_LOW_DIR)/masks.rpt

.PHONY: maxiter-route-low

# ---- Views, checks and sign-off ---------------------------------------------------

MAXITER_PLAN := $(MAXITER_DIR)/spare_plan.json

maxiter-views: maxiter-gds
	$(MAXITER_MAKE) views

maxiter-views-check: maxiter-views $(VIEWS_DIR)/kokkola_klt.lef
	$(MAXITER_MAKE) views-check
	python3 scripts/compare_lef_pins.py $(VIEWS_DIR)/kokkola_klt.lef $(MAXITER_DIR)/views/kokkola_klt.lef

# Used and free spares after the change, against the mapping's record
maxiter-spares-check: maxiter-gds
	FLOW_GRADE=$(SPARES_SETTINGS) tclsh scripts/spare_plan.tcl > $(MAXITER_PLAN)
	python3 scripts/check_spares_eco.py $(MAXITER_FINAL) $(SPARES_DIR)/final/kokkola_klt.def $(MAXITER_PLAN) \
	    $(MAXITER_DIR)/spare_map.tsv --report $(MAXITER_DIR)/reports/spares_eco.rpt

# The routed netlist holds the new register's bits on spare flops
$(MAXITER_DIR)/reset_registers_routed.txt: $(MAXITER_FINAL) $(MAXITER_SOURCE)/reset_registers.txt
	awk -F'\t' 'NR == FNR { if ($$1 == "added") spare[$$2] = $$3; next } \
	    { for (i = 1; i <= NF; i++) if ($$i in spare) $$i = spare[$$i]; print }' \
	    $(MAXITER_DIR)/spare_map.tsv FS=' ' $(MAXITER_SOURCE)/reset_registers.txt > $@

# The final database must be the mapping's output, not a layout that a
# sub-make built in this folder (review row Q5). MAXITER_FINAL_CHECK_DEF
# names another DEF to see the check fail.
MAXITER_FINAL_CHECK_DEF ?= $(MAXITER_FINAL)
maxiter-final-check:
	@cmp $(MAXITER_DIR)/eco.def $(MAXITER_FINAL_CHECK_DEF) && cmp $(MAXITER_DIR)/eco.odb $(MAXITER_DIR)/final/kokkola_klt.odb \
	    && echo "PASS maxiter final: $(MAXITER_FINAL_CHECK_DEF) and the final database equal the mapping's output" \
	    || { echo "FAIL maxiter final: $(MAXITER_FINAL_CHECK_DEF) or the final database is not the mapping's output"; exit 1; }

maxiter-checks: maxiter-views $(MAXITER_DIR)/reset_registers_routed.txt
	$(MAKE) --no-print-directory maxiter-final-check || exit 1
	UTILIZATION_FLOORPLAN_DEF=$(SPARES_DIR)/1_floorplan.def RESET_XPROP_REGISTERS=$(MAXITER_SOURCE)/reset_registers.txt \
	    RESET_XPROP_ROUTED_REGISTERS=$(MAXITER_DIR)/reset_registers_routed.txt \
	    STEP_MAKE_FLAGS="-o $(MAXITER_FINAL)" $(MAXITER_MAKE) checks ; status=$$? ; \
	    $(MAKE) --no-print-directory maxiter-spares-check || status=1 ; exit $$status

maxiter-signoff: maxiter-views
	signoff run $(MAXITER_CONFIG) -j $(SIGNOFF_JOBS) ; status=$$? ; \
	    $(MAKE) --no-print-directory maxiter-checks || status=1 ; exit $$status

.PHONY: maxiter-hold-demo maxiter-views maxiter-views-check maxiter-spares-check maxiter-final-check maxiter-checks \
        maxiter-signoff

endif
