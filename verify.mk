# =============================================================================
# verify.mk
# Model, bench, equivalence and CI targets
# =============================================================================

SIGNOFF_CONFIG := signoff/kokkola_klt.toml
SIGNOFF_NAME    = $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_JOBS   ?= 4
CASE_NAMES     := workload converge weights bounds hessian errors spacing reuse order short missing defaults lastword

.PHONY: model-check cases-check bench bench-full early equivalence floorplan-check ci

# ---- Reference model --------------------------------------------------------

model-check:
	$(MAKE) -C model check

# The committed cases must be exactly what the generator writes today.
cases-check:
	$(MAKE) -C model ../build/model/gen_cases
	rm -rf build/cases_regen
	mkdir -p build/cases_regen
	build/model/gen_cases build/cases_regen
	for name in $(CASE_NAMES); do diff -r tests/cases/$$name build/cases_regen/$$name || exit 1; done

# ---- Sign-off groups ----------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# CI's flow ends with the chains stitched after the first global placement
CI_DATABASE := $(BUILD_DIR)/5_stitch

early: $(CI_DATABASE).odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(CI_DATABASE).def --out build/signoff/$(SIGNOFF_NAME).early_ci

floorplan-check: $(CI_DATABASE).odb
	CHECK_DESIGN=$(CI_DATABASE).odb FLOW_BUILD=$(BUILD_DIR) $(LAYOUT) scripts/check_floorplan.tcl

# ---- CI -----------------------------------------------------------------------

# Release 1.1's ECO runs on the routed release layout, which CI does not
# build, so CI checks its patched model and cases only. Its sign-off bench
# (eco-bench), whose RTL, patches, bench and cases all stand in the lock,
# runs in make signoff's whole sign-off of release 1.1, to keep CI near 20
# minutes. The speed
# grade runs the same bench, so CI takes its flow to the stitched chains
# with the checks on that database. Release 1.3's flow goes as far, with
# the spare check on its stitched placement. Release 1.4's mapping needs
# release 1.3's routed layout, so CI checks its model, cases, gates, cap
# runs and mutants only. Release 1.5's RTL checks and locked bench run here.
# Release 1.7's flow, which make signoff rebuilds and holds to the release
# hash table, gives way to release 1.8's, which goes as far as release 1.3's
# flow. Both share release 1.7's cases, bench runs, index plants, probes and
# mutants.
CI_STEPS := model-check cases-check bench-assertions index-plant stitch floorplan-check equivalence early bench \
            eco-model-check eco-cases-check \
            grade-place grade-floorplan-check grade-equivalence grade-early \
            spares-check-test spares-place-check \
            maxiter-model-check maxiter-cases-check maxiter-cone-check maxiter-bench-assertions maxiter-mutant-test \
            lowpower-unchanged-check lowpower-cases-check lowpower-bench-assertions lowpower-mutant-test lowpower-bench \
            release-hashes-test \
            slot7-model-check slot7-cases-check slot7-bench-assertions slot7-index-plant slot7-probe-latency-limit slot7-mutant-test slot7-bench \
            slot7-hold-place slot7-hold-floorplan-check slot7-hold-equivalence slot7-hold-early \
            slot7-hold-place-spares

ci:
	scripts/run_steps.sh $(CI_STEPS)

# ---- Equivalence --------------------------------------------------------------

equivalence: $(CI_DATABASE).odb
	$(EQUIVALENCE) $(CI_DATABASE).odb $(BUILD_DIR)/equivalence

# ---- Project checks on the routed layout --------------------------------------

OWN_CHECKS := scan-flush reset-xprop utilization slvt-share slot-displacement

scan-flush: $(FINAL_DEF)
	BUILD_DIR=$(BUILD_DIR) scripts/check_scan_flush.py

reset-xprop: $(NETLIST) $(VIEWS_DIR)/kokkola_klt.v
	BUILD_DIR=$(BUILD_DIR) scripts/check_reset_xprop.sh

utilization: $(FINAL_DEF)
	BUILD_DIR=$(BUILD_DIR) openroad -no_splash -no_init -exit scripts/check_utilization.tcl

slvt-share: $(FINAL_DEF)
	BUILD_DIR=$(BUILD_DIR) openroad -no_splash -no_init -exit scripts/check_slvt_share.tcl

slot-displacement: $(FINAL_DEF)
	BUILD_DIR=$(BUILD_DIR) scripts/check_slot_displacement.py

checks:
	STEP_LOG_DIR=build/steps/checks scripts/run_steps.sh $(OWN_CHECKS)

# ---- Whole sign-off -------------------------------------------------------------

# make signoff builds every release, holds releases 1.0 to 1.7 to the files
# of their signed-off layouts (runs/release_hashes.tsv, runs R31 and R40) and
# signs off the newest release whole, whose targets and configuration
# NEWEST_RELEASE names (slot7_hold-views, slot7_hold-checks). make signoff-all signs
# off every release whole, at most SIGNOFF_RELEASE_RUNS at once with
# SIGNOFF_RELEASE_JOBS checks each (memory bounds the runs at once,
# scripts/signoff_releases.sh). The project checks of every release follow
# one release at a time, since they share work folders. Every part always
# runs, and any failing fails the target.
SIGNOFF_RELEASE_JOBS ?= 3
SIGNOFF_RELEASE_RUNS ?= 3
NEWEST_RELEASE       ?= slot7_hold
NEWEST_CONFIG         = signoff/kokkola_klt_$(NEWEST_RELEASE).toml
RELEASE_CONFIGS      := $(SIGNOFF_CONFIG) signoff/kokkola_klt_handoff.toml signoff/kokkola_klt_1200.toml \
                        signoff/kokkola_klt_spares.toml signoff/kokkola_klt_maxiter.toml \
                        signoff/kokkola_klt_low_power.toml signoff/kokkola_klt_compact.toml \
                        signoff/kokkola_klt_slot7.toml
RELEASE_CHECKS        = checks eco-checks grade-checks spares-checks maxiter-checks lowpower-checks \
                        compact-checks slot7-checks $(NEWEST_RELEASE)-checks
RELEASE_HASHES       := runs/release_hashes.tsv

# The project checks run through a variable, since make -n runs every recipe
# line that names $(MAKE) itself, and would start the sign-off runs.
RELEASE_MAKE = $(MAKE) --no-print-directory

signoff: $(FINAL_GDS) views $(NEWEST_RELEASE)-views
	python3 scripts/check_release_hashes.py --table $(RELEASE_HASHES) ; status=$$? ; \
	    scripts/signoff_releases.sh $(SIGNOFF_JOBS) 1 $(NEWEST_CONFIG) || status=1 ; \
	    for target in $(RELEASE_CHECKS); do $(RELEASE_MAKE) $$target || status=1 ; done ; \
	    exit $$status

signoff-all: $(FINAL_GDS) views $(NEWEST_RELEASE)-views
	scripts/signoff_releases.sh $(SIGNOFF_RELEASE_JOBS) $(SIGNOFF_RELEASE_RUNS) $(RELEASE_CONFIGS) $(NEWEST_CONFIG) ; \
	    status=$$? ; \
	    for target in $(RELEASE_CHECKS); do $(RELEASE_MAKE) $$target || status=1 ; done ; \
	    exit $$status

# The table is written only from a build whose final DEFs are run R31's
release-hashes:
	python3 scripts/release_hashes.py --out $(RELEASE_HASHES)

release-hashes-check:
	python3 scripts/check_release_hashes.py --table $(RELEASE_HASHES)

release-hashes-test:
	tests/release_hashes/run.sh

.PHONY: checks signoff signoff-all release-hashes release-hashes-check release-hashes-test $(OWN_CHECKS)

# ---- Power by macro, cell group and unit ------------------------------------

# From a sign-off run's power and activity checks, with the specification's
# fixed power of each macro added. POWER_RUN names the run's folder.
POWER_RUN   ?= build/signoff/$(SIGNOFF_NAME)
POWER_FIXED := --fixed fakeram_256x128=3 --fixed fakeram_256x64=2

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) $(POWER_FIXED) --report $(POWER_RUN)/power_breakdown.txt

.PHONY: power-breakdown

# ---- Bench in four states -------------------------------------------------------

bench-assertions:
	BENCH_SIMULATE="$(BENCH_SIMULATE)" scripts/run_bench_sim.sh

.PHONY: bench-assertions

# Each index range check of the bench must fail on its planted index
index-plant:
	BENCH_SIMULATE="$(BENCH_SIMULATE)" scripts/check_index_plant.sh

.PHONY: index-plant
