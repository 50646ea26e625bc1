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

endif
