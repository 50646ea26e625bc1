# =============================================================================
# trial.mk
# Trial metal-only ECO on release 1.3's spares
# =============================================================================
# Included by the Makefile. The trial patch applies to a copy of release
# 1.1's patched sources, and its cones are mapped onto the spare cells of a
# copy of release 1.3's routed database. No release carries the change.

TRIAL_SOURCE   := eco/trial
TRIAL_DIR      := build/kokkola_klt_trial
TRIAL_COPY     := $(TRIAL_DIR)/src
TRIAL_DESIGN   := $(TRIAL_SOURCE)/design.json
TRIAL_CONFIG   := signoff/kokkola_klt_trial.toml
TRIAL_NETLIST  := $(TRIAL_DIR)/synth/kokkola_klt.v
TRIAL_MAP_DIR  := $(TRIAL_DIR)/map
TRIAL_MAPPED   := $(TRIAL_MAP_DIR)/synth/kokkola_klt.v
TRIAL_FINAL    := $(TRIAL_DIR)/final/kokkola_klt.def
TRIAL_BASE_DIR := $(SPARES_DIR)
TRIAL_BASE_DEF := $(SPARES_DIR)/final/kokkola_klt.def
TRIAL_BASE_ODB := $(SPARES_DIR)/final/kokkola_klt.odb
TRIAL_CHANGED  := u_residual_accum.s12_window_out$$_DFF_P_
TRIAL_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TRIAL_DESIGN)"))["files"]))')

TRIAL_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(TRIAL_DIR) RTL_FILES="$(TRIAL_RTL)" \
                      DESIGN_FILE=$(TRIAL_DESIGN) FLOW_GRADE=$(SPARES_SETTINGS) SIGNOFF_CONFIG=$(TRIAL_CONFIG) \
                      -o $(TRIAL_FINAL)

ifeq ($(BUILD_DIR),$(RELEASE_DIR))

.PHONY: trial-sources trial-synth trial-cones trial-layout trial-gds trial-signoff

# ---- Patched sources ------------------------------------------------------------

$(TRIAL_COPY)/sources.stamp: $(ECO_COPY)/patched FORCE
	$(call stamp,$(TRIAL_SOURCE)/rtl.patch $(ECO_COPY)/patched $(wildcard $(ECO_COPY)/rtl/*.sv))

$(TRIAL_COPY)/patched: $(TRIAL_COPY)/sources.stamp
	rm -rf $(TRIAL_COPY)/rtl
	mkdir -p $(TRIAL_COPY)
	cp -r $(ECO_COPY)/rtl $(TRIAL_COPY)/
	patch -p1 --no-backup-if-mismatch -s -d $(TRIAL_COPY) < $(TRIAL_SOURCE)/rtl.patch
	touch $@

trial-sources: $(TRIAL_COPY)/patched

# ---- Syntheses and cones --------------------------------------------------------

# The trial's own netlist is what sign-off compares the layout with. The
# mapping netlist holds the spare masters alone, and gives the cones.
$(TRIAL_NETLIST): $(TRIAL_COPY)/patched FORCE
	$(TRIAL_MAKE) synth

$(TRIAL_MAPPED): $(TRIAL_COPY)/patched FORCE
	$(MAKE) --no-print-directory BUILD_DIR=$(TRIAL_MAP_DIR) RTL_FILES="$(TRIAL_RTL)" \
	    FLOW_GRADE=$(TRIAL_SOURCE)/map_settings.tcl synth

trial-synth: $(TRIAL_NETLIST) $(TRIAL_MAPPED)

$(TRIAL_DIR)/cones.stamp: $(TRIAL_MAPPED) spares-gds FORCE
	$(call stamp,$(SPARES_DIR)/synth/kokkola_klt.v $(TRIAL_MAPPED) $(TRIAL_BASE_DEF) \
	    $(ECO_SOURCE)/cones.py $(TRIAL_SOURCE)/trial.mk)

$(TRIAL_DIR)/cones.tcl: $(TRIAL_DIR)/cones.stamp
	python3 $(ECO_SOURCE)/cones.py $(SPARES_DIR)/synth/kokkola_klt.v $(TRIAL_MAPPED) $(ECO_LEFS) \
	    --database $(TRIAL_BASE_DEF) --prefix eco_trial --changed '$(TRIAL_CHANGED)' \
	    --out $@ --report $(TRIAL_DIR)/cones.rpt

trial-cones: $(TRIAL_DIR)/cones.tcl
	@cat $(TRIAL_DIR)/cones.rpt

# ---- Spare mapping on a copy of the routed database ------------------------------

$(TRIAL_DIR)/map.stamp: $(TRIAL_DIR)/cones.tcl FORCE
	$(call stamp,$(TRIAL_DIR)/cones.tcl $(TRIAL_BASE_ODB) $(TRIAL_BASE_DIR)/scan_order.tsv \
	    $(TRIAL_SOURCE)/map.tcl flow/open.tcl flow/constraints.tcl flow/reports.tcl flow/settings.tcl \
	    $(SPARES_SETTINGS) $(LAYOUT_HOOKS) $(SDC_FILES))

$(TRIAL_DIR)/eco.odb: $(TRIAL_DIR)/map.stamp
	FLOW_BUILD=$(TRIAL_DIR) ECO_START=$(TRIAL_BASE_ODB) ECO_CONES=$(TRIAL_DIR)/cones.tcl \
	    FLOW_GRADE=$(SPARES_SETTINGS) $(LAYOUT) $(TRIAL_SOURCE)/map.tcl \
	    > $(TRIAL_DIR)/eco.log 2>&1 || { tail -20 $(TRIAL_DIR)/eco.log; exit 1; }

# No cell moves, so the base's maps carry over
$(TRIAL_FINAL): $(TRIAL_DIR)/eco.odb
	@mkdir -p $(@D)
	cp $(TRIAL_DIR)/eco.odb $(TRIAL_DIR)/final/kokkola_klt.odb
	cp $(TRIAL_DIR)/eco.def $@
	cp $(TRIAL_BASE_DIR)/slot_map.tsv $(TRIAL_BASE_DIR)/scan_order.tsv $(TRIAL_BASE_DIR)/scan_chains.tsv $(TRIAL_DIR)/

trial-layout: $(TRIAL_FINAL)
	@grep "^trial" $(TRIAL_DIR)/eco.log

trial-gds: $(TRIAL_FINAL) $(TRIAL_NETLIST)
	$(TRIAL_MAKE) gds

# ---- Sign-off groups ---------------------------------------------------------------

# Each group with its own folder, since a run empties the one it writes.
# The goals check takes its figures from the frozen, placement and bench
# checks, the locked goals among them.
TRIAL_GROUPS := logic timing layout decks frozen,placement,bench,goals

trial-signoff: trial-gds
	status=0 ; for group in $(TRIAL_GROUPS); do \
	    signoff run $(TRIAL_CONFIG) -j $(SIGNOFF_JOBS) --only $$group \
	        --out build/signoff/kokkola_klt_trial.$$(echo $$group | tr , _) || status=1 ; \
	done ; exit $$status

endif
