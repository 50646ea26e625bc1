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

maxiter-checks: maxiter-views $(MAXITER_DIR)/reset_registers_routed.txt
	RESET_XPROP_REGISTERS=$(MAXITER_SOURCE)/reset_registers.txt \
	    RESET_XPROP_ROUTED_REGISTERS=$(MAXITER_DIR)/reset_registers_routed.txt $(MAXITER_MAKE) checks ; status=$$? ; \
	    $(MAKE) --no-print-directory maxiter-spares-check || status=1 ; exit $$status

maxiter-signoff: maxiter-views
	signoff run $(MAXITER_CONFIG) -j $(SIGNOFF_JOBS) ; status=$$? ; \
	    $(MAKE) --no-print-directory maxiter-checks || status=1 ; exit $$status

.PHONY: maxiter-hold-demo maxiter-views maxiter-views-check maxiter-spares-check maxiter-checks maxiter-signoff

endif
