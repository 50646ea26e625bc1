# =============================================================================
# eco.mk
# Release 1.1 handoff mask ECO on the release 1.0 layout
# =============================================================================
# Included by the Makefile. The patches apply to a copy of the released
# sources, and the ECO stage edits a copy of release 1.0's final database.
# The make targets of the release run again in a sub-make on the ECO's
# build folder for the GDS, views and project checks.

ECO_SOURCE   := eco/handoff_mask
ECO_DIR      := build/kokkola_klt_handoff
ECO_COPY     := $(ECO_DIR)/src
ECO_PATCHES  := $(ECO_SOURCE)/rtl.patch $(ECO_SOURCE)/model.patch $(ECO_SOURCE)/tb.patch
ECO_DESIGN   := $(ECO_SOURCE)/design.json
ECO_CONFIG   := signoff/kokkola_klt_handoff.toml
ECO_NETLIST  := $(ECO_DIR)/synth/kokkola_klt.v
ECO_FINAL    := $(ECO_DIR)/final/kokkola_klt.def
# Registers whose next state the change alters. The retirement camera reads
# the same slot as the new mask select, and the two syntheses decode the
# unused slots 14 and 15 differently, so its cone is copied too and the
# ECO netlist stays equal to the resynthesized one.
ECO_CHANGED  := u_scheduler.retire_handoff[0]$$_DFFE_PP_ u_scheduler.retire_handoff[1]$$_DFFE_PP_ \
                u_scheduler.retire_camera[0]$$_DFFE_PP_ u_scheduler.retire_camera[1]$$_DFFE_PP_
ECO_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# The release's own rules, run on the ECO's folder. The final DEF is the
# ECO's, so the sub-make takes it as given.
ECO_MAKE      = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" \
                    DESIGN_FILE=$(ECO_DESIGN) -o $(ECO_FINAL)

# Sub-makes on other folders must not see these rules again, or the ECO's
# netlist rule would call itself.
ifeq ($(BUILD_DIR),$(RELEASE_DIR))

all: eco-gds
views: eco-views
views-check: eco-views-check

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-views eco-views-check eco-checks eco-signoff \
        eco-model-check eco-cases-check eco-bench eco-cones

# ---- Patched sources ----------------------------------------------------------

ECO_ORIGINALS := $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.c model/*.h model/Makefile)

$(ECO_COPY)/sources.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_ORIGINALS))

$(ECO_COPY)/patched: $(ECO_COPY)/sources.stamp
	rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/model
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_COPY) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_COPY)/patched

# ---- Model and cases ------------------------------------------------------------

ECO_MODEL := $(ECO_DIR)/model

eco-model-check: $(ECO_COPY)/patched
	$(MAKE) -C $(ECO_COPY)/model check BUILD=$(CURDIR)/$(ECO_MODEL)

# Every case, release 1.0's and the ECO's, must be what the patched
# generator writes today.
eco-cases-check: $(ECO_COPY)/patched
	$(MAKE) -C $(ECO_COPY)/model $(CURDIR)/$(ECO_MODEL)/gen_cases BUILD=$(CURDIR)/$(ECO_MODEL)
	rm -rf $(ECO_DIR)/cases_regen
	mkdir -p $(ECO_DIR)/cases_regen
	$(ECO_MODEL)/gen_cases $(ECO_DIR)/cases_regen
	for name in $$(ls $(ECO_DIR)/cases_regen); do \
	    diff -r tests/cases/$$name $(ECO_DIR)/cases_regen/$$name || exit 1; \
	done

# ---- Synthesis and cones ----------------------------------------------------------

$(ECO_NETLIST): $(ECO_COPY)/patched FORCE
	$(ECO_MAKE) synth

eco-synth: $(ECO_NETLIST)

ECO_LEFS = $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$sram_lefs]' | tclsh)

$(ECO_DIR)/cones.stamp: $(ECO_NETLIST) $(FINAL_DEF) FORCE
	$(call stamp,$(NETLIST) $(ECO_NETLIST) $(FINAL_DEF) $(ECO_SOURCE)/cones.py $(ECO_SOURCE)/eco.mk)

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/cones.stamp
	python3 $(ECO_SOURCE)/cones.py $(NETLIST) $(ECO_NETLIST) $(ECO_LEFS) --database $(FINAL_DEF) \
	    $(foreach register,$(ECO_CHANGED),--changed '$(register)') --out $@ --report $(ECO_DIR)/cones.rpt

eco-cones: $(ECO_DIR)/cones.tcl
	@cat $(ECO_DIR)/cones.rpt

# ---- ECO stage on the released database --------------------------------------------

RELEASE_ODB := $(FINAL_DIR)/kokkola_klt.odb

$(ECO_DIR)/eco.stamp: $(ECO_DIR)/cones.tcl $(FINAL_DEF) FORCE
	$(call stamp,$(ECO_DIR)/cones.tcl $(RELEASE_ODB) $(BUILD_DIR)/scan_order.tsv $(BUILD_DIR)/scan_chains.tsv \
	    $(ECO_SOURCE)/eco.tcl flow/open.tcl flow/constraints.tcl flow/reports.tcl $(SETTINGS) \
	    $(LAYOUT_HOOKS) $(SDC_FILES))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.stamp
	FLOW_BUILD=$(ECO_DIR) ECO_START=$(RELEASE_ODB) ECO_CONES=$(ECO_DIR)/cones.tcl \
	    ECO_SCAN_ORDER=$(BUILD_DIR)/scan_order.tsv ECO_SCAN_CHAINS=$(BUILD_DIR)/scan_chains.tsv \
	    $(LAYOUT) $(ECO_SOURCE)/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }

# The slot map does not change, since no start cell moves
$(ECO_FINAL): $(ECO_DIR)/eco.odb
	@mkdir -p $(@D)
	cp $(ECO_DIR)/eco.odb $(ECO_DIR)/final/kokkola_klt.odb
	cp $(ECO_DIR)/eco.def $@
	cp $(BUILD_DIR)/slot_map.tsv $(ECO_DIR)/slot_map.tsv

eco-layout: $(ECO_FINAL)
	@grep "^eco" $(ECO_DIR)/eco.log

# ---- GDS, views and project checks -------------------------------------------------

eco-gds: $(ECO_FINAL)
	$(ECO_MAKE) gds

eco-views: eco-gds
	$(ECO_MAKE) views

eco-views-check: eco-views
	$(ECO_MAKE) views-check

# Utilization is counted against release 1.0's floorplan
eco-checks: eco-views
	UTILIZATION_FLOORPLAN_DEF=$(BUILD_DIR)/1_floorplan.def RESET_XPROP_REGISTERS=$(ECO_SOURCE)/reset_registers.txt \
	    STEP_MAKE_FLAGS="-o $(ECO_FINAL)" $(ECO_MAKE) checks

# ---- Sign-off -----------------------------------------------------------------------

eco-bench: $(ECO_COPY)/patched
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/eco_bench

eco-signoff: eco-views
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) ; status=$$? ; \
	    $(MAKE) --no-print-directory eco-checks || status=1 ; exit $$status

endif
