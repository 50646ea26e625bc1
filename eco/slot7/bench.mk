# =============================================================================
# bench.mk
# Release 1.7 model, cases, bench runs and mutants
# =============================================================================
# Included from slot7.mk inside its release block. The bench is the patched
# copy in $(SLOT7_COPY)/tb, whose file list takes klt_sram_128x64.sv and
# sim/models/fakeram7_128x64.v in place of the 256-word window memory.

SLOT7_MODEL      := $(SLOT7_DIR)/model
SLOT7_REGEN      := $(SLOT7_DIR)/cases_regen
SLOT7_CASE_ROOTS := $(SLOT7_CASES) $(LOWPOWER_CASES) $(MAXITER_CASES) tests/cases
SLOT7_MUTANTS    := $(wildcard $(SLOT7_SOURCE)/mutants/*.patch)

# ---- Model and cases ------------------------------------------------------------

slot7-model-check: $(SLOT7_COPY)/patched
	$(MAKE) -C $(SLOT7_COPY)/model check BUILD=$(CURDIR)/$(SLOT7_MODEL)

# Every case that the patched generator writes must be committed in exactly
# one of the case roots and equal it, and every case of $(SLOT7_CASES) must
# be written.
slot7-cases-check: $(SLOT7_COPY)/patched
	$(MAKE) -C $(SLOT7_COPY)/model $(CURDIR)/$(SLOT7_MODEL)/gen_cases BUILD=$(CURDIR)/$(SLOT7_MODEL)
	rm -rf $(SLOT7_REGEN)
	mkdir -p $(SLOT7_REGEN)
	$(SLOT7_MODEL)/gen_cases $(SLOT7_REGEN) > $(SLOT7_DIR)/cases_regen.log
	@names=$$(cd $(SLOT7_REGEN) && find . -name meta.hex | sed -e 's|^\./||' -e 's|/meta\.hex$$||' | sort); \
	test -n "$$names" || { echo "FAIL slot7 cases: the generator wrote no case"; exit 1; }; \
	new=0; old=0; \
	for name in $$names; do \
	    found=""; \
	    for root in $(SLOT7_CASE_ROOTS); do \
	        test -d $$root/$$name || continue; \
	        test -z "$$found" || { echo "FAIL slot7 cases: $$name is in $$found and in $$root"; exit 1; }; \
	        found=$$root; \
	    done; \
	    test -n "$$found" || { echo "FAIL slot7 cases: $$name is committed in none of $(SLOT7_CASE_ROOTS)"; exit 1; }; \
	    diff -r $$found/$$name $(SLOT7_REGEN)/$$name || { echo "FAIL slot7 cases: $$found/$$name differs"; exit 1; }; \
	    if [ $$found = $(SLOT7_CASES) ]; then new=$$((new + 1)); else old=$$((old + 1)); fi; \
	done; \
	for name in $$(cd $(SLOT7_CASES) && find . -name meta.hex | sed -e 's|^\./||' -e 's|/meta\.hex$$||'); do \
	    test -d $(SLOT7_REGEN)/$$name || { echo "FAIL slot7 cases: $(SLOT7_CASES)/$$name is not written"; exit 1; }; \
	done; \
	test $$new -gt 0 || { echo "FAIL slot7 cases: no case of $(SLOT7_CASES) written"; exit 1; }; \
	echo "PASS slot7 cases: $$new in $(SLOT7_CASES) and $$old earlier cases as generated"

.PHONY: slot7-model-check slot7-cases-check

# ---- Bench runs ---------------------------------------------------------------

# The release's sign-off runs come from the design file, and the runs below
# join them here: the locked converge and cap runs, the cap runs on the
# seven-slot cases, release 1.5's regrid run, then the seven-slot runs.
# Run latency takes one fill delay inside the bound of 1,100 cycles and one
# far past it. Run bunched repeats the first behind a global configuration
# that waits for earlier traffic, and run dropped plays the held pair of
# section 13.1 at seven slots.
SLOT7_EXTRA_RUNS := "+test=converge +seed=2" \
                    "+test=max_iter +seed=13" \
                    "+test=max_iter +seed=13 +case_override=$(SLOT7_CASES)/seven" \
                    "+test=short +seed=14 +cases=$(LOWPOWER_CASES)/regrid" \
                    "+test=slots +seed=16 +slots=7 +case_override=$(SLOT7_CASES)" \
                    "+test=refill +seed=15 +case_override=$(SLOT7_CASES)" \
                    "+test=latency +seed=17 +slots=7 +fill_delay=800 +fill_bound=1100 +case_override=$(SLOT7_CASES)" \
                    "+test=latency +seed=18 +slots=7 +fill_delay=6000 +fill_bound=1100 +case_override=$(SLOT7_CASES)" \
                    "+test=bunched +seed=20 +slots=7 +fill_delay=800 +fill_bound=1100 +case_override=$(SLOT7_CASES)" \
                    "+test=dropped +seed=19 +slots=7 +case_override=$(SLOT7_CASES)"

# Known misses, one a line: the run's log name, then the reason. Each must
# fail, and every other run must pass.
define SLOT7_KNOWN_MISSES
test=converge,seed=2   Locked case cap_set: the bench books a cap for the request still offered at the reset
test=max_iter,seed=13  The same cut of locked case cap_set as in run converge
endef
export SLOT7_KNOWN_MISSES

# Judges the results.txt of a log folder $(1) against the known misses
define slot7_judge
	@test -s $(1)/results.txt || { echo "FAIL slot7 runs: no results in $(1)"; exit 1; }
	@status=0; \
	test $$(grep -c . $(1)/runs.txt) -eq $$(grep -c '^\(PASS\|FAIL\) ' $(1)/results.txt) \
	    || { echo "FAIL slot7 runs: $(1)/results.txt does not hold every run"; status=1; }; \
	while read -r verdict run rest; do \
	    reason=$$(echo "$$SLOT7_KNOWN_MISSES" | awk -v run="$$run" '$$1 == run { $$1 = ""; sub(/^ +/, ""); print }'); \
	    if [ "$$verdict" = FAIL ] && [ -n "$$reason" ]; then echo "known miss $$run: $$reason"; \
	    elif [ "$$verdict" = FAIL ]; then echo "FAIL $$run $$rest"; status=1; \
	    elif [ -n "$$reason" ]; then echo "FAIL slot7 runs: known miss $$run passes"; status=1; fi; \
	done < $(1)/results.txt; \
	for run in $$(echo "$$SLOT7_KNOWN_MISSES" | awk '{ print $$1 }'); do \
	    grep -q "^\(PASS\|FAIL\) $$run\( \|$$\)" $(1)/results.txt || { echo "FAIL slot7 runs: known miss $$run was not run"; status=1; }; \
	done; \
	passed=$$(grep -c '^PASS ' $(1)/results.txt); \
	if [ $$status -eq 0 ]; then echo "PASS slot7 runs: $$passed passed and $$(echo "$$SLOT7_KNOWN_MISSES" | grep -c .) known misses failed in $(1)"; fi; \
	exit $$status
endef

SLOT7_RUNS = scripts/run_release_bench.sh $(SLOT7_DESIGN)

slot7-bench-assertions: $(SLOT7_COPY)/patched
	-BENCH_SIMULATE="$(BENCH_SIMULATE)" $(SLOT7_RUNS) $(SLOT7_COPY)/rtl $(SLOT7_COPY)/tb $(SLOT7_DIR)/bench_sim \
	    $(SLOT7_EXTRA_RUNS)
	$(call slot7_judge,$(SLOT7_DIR)/bench_sim)

# SLOT7_PLANT_WEAKEN=1 lets every check of a copy of the bench pass the
# first value past the end, to see the plants of 3, 7 and 126 go uncaught.
SLOT7_PLANT_DIR := $(SLOT7_DIR)/index_plant

slot7-index-plant: $(SLOT7_COPY)/patched
	@rm -rf $(SLOT7_PLANT_DIR)
	@mkdir -p $(SLOT7_PLANT_DIR)
	cp -r $(SLOT7_COPY)/tb $(SLOT7_PLANT_DIR)/tb
	@if [ -n "$(SLOT7_PLANT_WEAKEN)" ]; then \
	    sed -i "s/(index(check) < 8'(entries(check)))/(index(check) <= 8'(entries(check)))/" \
	        $(SLOT7_PLANT_DIR)/tb/klt_tb_index_checks.sv; \
	    grep -q "index(check) <= 8'(entries(check))" $(SLOT7_PLANT_DIR)/tb/klt_tb_index_checks.sv \
	        || { echo "FAIL slot7 index plant: the range check could not be weakened"; exit 1; }; \
	    echo "range checks weakened to pass the first value past the end"; \
	fi
	BENCH_SIMULATE="$(BENCH_SIMULATE)" $(SLOT7_SOURCE)/index_plant.sh $(SLOT7_DESIGN) $(SLOT7_COPY)/rtl \
	    $(SLOT7_PLANT_DIR)/tb $(SLOT7_PLANT_DIR)/logs

.PHONY: slot7-bench-assertions slot7-index-plant

# ---- Mutants ------------------------------------------------------------------

# Each mutant goes on a copy of the patched RTL and must fail a run that the
# unmutated copy passes. The runs leave the RTL's assertions out, so only the
# bench, its index checks and the cases catch a mutant. A run that fails
# without a mutant is listed and cannot catch one.
slot7-mutant-test: $(SLOT7_COPY)/patched
	@test -n "$(SLOT7_MUTANTS)" || { echo "FAIL slot7 mutants: none in $(SLOT7_SOURCE)/mutants"; exit 1; }
	@rm -rf $(SLOT7_DIR)/mutants
	@mkdir -p $(SLOT7_DIR)/mutants
	@BENCH_SIMULATE="$(CHECK_SIMULATE)" $(SLOT7_RUNS) $(SLOT7_COPY)/rtl $(SLOT7_COPY)/tb $(SLOT7_DIR)/mutants/none \
	    $(SLOT7_EXTRA_RUNS) > $(SLOT7_DIR)/mutants/none.txt; \
	echo "without a mutant: $$(tail -1 $(SLOT7_DIR)/mutants/none.txt)"
	$(call slot7_judge,$(SLOT7_DIR)/mutants/none)
	@survived=0; \
	for mutant in $(SLOT7_MUTANTS); do \
	    name=$$(basename $$mutant .patch); folder=$(SLOT7_DIR)/mutants/$$name; \
	    mkdir -p $$folder; cp -r $(SLOT7_COPY)/rtl $$folder/; \
	    patch -p1 --no-backup-if-mismatch -s -d $$folder < $$mutant || { echo "FAIL: mutant $$name does not apply"; exit 1; }; \
	    if diff -rq $(SLOT7_COPY)/rtl $$folder/rtl > /dev/null; then echo "FAIL: mutant $$name changes nothing"; exit 1; fi; \
	    BENCH_SIMULATE="$(CHECK_SIMULATE)" $(SLOT7_RUNS) $$folder/rtl $(SLOT7_COPY)/tb $$folder/logs \
	        $(SLOT7_EXTRA_RUNS) > $$folder/summary.txt; \
	    caught=$$(grep '^PASS ' $(SLOT7_DIR)/mutants/none/results.txt | cut -d' ' -f2 | while read -r run; do \
	        grep -qF "FAIL $$run (" $$folder/logs/results.txt && echo "$$run"; done); \
	    if [ -z "$$caught" ]; then \
	        echo "mutant $$name SURVIVED"; survived=$$((survived + 1)); \
	    else \
	        echo "mutant $$name caught by $$(echo "$$caught" | wc -l) runs: $$(echo $$caught)"; \
	    fi; \
	done; \
	total=$$(echo $(SLOT7_MUTANTS) | wc -w); \
	if [ $$survived -eq 0 ]; then echo "PASS slot7 mutants: $$total of $$total caught"; \
	else echo "FAIL slot7 mutants: $$survived of $$total survived"; exit 1; fi

.PHONY: slot7-mutant-test

# ---- Fill latency sweep ---------------------------------------------------------

SLOT7_SWEEP_DELAYS    := 500 1000 1200 1500 2000 2400 3000 4000 6000 8000 10000
SLOT7_SWEEP_DIR       := $(SLOT7_DIR)/latency_sweep

slot7-latency-sweep: $(SLOT7_COPY)/patched
	sed -e "s|^rtl/|$(SLOT7_COPY)/rtl/|" -e "s|^tb/|$(SLOT7_COPY)/tb/|" $(SLOT7_COPY)/tb/files.f > $(SLOT7_DIR)/latency_sweep.f
	BENCH_SIMULATE="$(BENCH_SIMULATE)" BENCH_PARALLEL=4 $(SLOT7_SOURCE)/latency_sweep.sh $(SLOT7_DESIGN) \
	    $(SLOT7_DIR)/latency_sweep.f $(SLOT7_SWEEP_DIR) 7 1100 $(SLOT7_SWEEP_DELAYS)

# Fourteen slots: release 1.5's RTL, file list and index checks with the
# release 1.7 bench, around the bound of about 3,600 cycles
SLOT7_SWEEP14_DELAYS  := 2000 3000 3400 3500 3600 4000 5000

slot7-latency-sweep-fourteen: $(SLOT7_COPY)/patched
	sed -e "s|^rtl/|$(LOWPOWER_COPY)/rtl/|" -e "s|^tb/klt_tb_index_checks|$(LOWPOWER_COPY)/tb/klt_tb_index_checks|" \
	    -e "s|^tb/|$(SLOT7_COPY)/tb/|" $(LOWPOWER_COPY)/tb/files.f > $(SLOT7_DIR)/latency_sweep14.f
	BENCH_SIMULATE="$(BENCH_SIMULATE)" BENCH_PARALLEL=4 $(SLOT7_SOURCE)/latency_sweep.sh $(LOWPOWER_DESIGN) \
	    $(SLOT7_DIR)/latency_sweep14.f $(SLOT7_DIR)/latency_sweep14 14 3600 $(SLOT7_SWEEP14_DELAYS)

.PHONY: slot7-latency-sweep slot7-latency-sweep-fourteen

# ---- Sign-off bench -----------------------------------------------------------

slot7-bench: $(SLOT7_COPY)/patched
	signoff run $(SLOT7_CONFIG) -j 4 --only lock,design,bench,coverage --out build/signoff/slot7_bench

.PHONY: slot7-bench

# ---- Probes of checks -----------------------------------------------------------

# Each probe runs its check once on the release as it is, which must pass,
# and once on a bad input, where it must fail with its own message. The
# target passes only then. A simulation that runs past the time-out fails it.
SLOT7_PROBE_DIR     := $(SLOT7_DIR)/probes
SLOT7_PROBE_TIMEOUT := 90

# Run latency far past the bound, with the slot count of its limits planted
# one below the features held open
SLOT7_PROBE_LATENCY := +test=latency +seed=18 +slots=7 +fill_delay=6000 +fill_bound=1100 +case_override=$(SLOT7_CASES)
SLOT7_PROBE_PLANT   := +plant_slots=6

slot7-probe-latency-limit: $(SLOT7_COPY)/patched
	@rm -rf $(SLOT7_PROBE_DIR)/latency_limit
	@mkdir -p $(SLOT7_PROBE_DIR)/latency_limit
	cp -r $(SLOT7_COPY)/tb $(SLOT7_PROBE_DIR)/latency_limit/tb
	cp $(SLOT7_SOURCE)/probes/plant_slots.sv $(SLOT7_PROBE_DIR)/latency_limit/tb/
	echo tb/plant_slots.sv >> $(SLOT7_PROBE_DIR)/latency_limit/tb/files.f
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = [sys.argv[3]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(SLOT7_DESIGN) $(SLOT7_PROBE_DIR)/latency_limit/design.json \
	    "$(SLOT7_PROBE_LATENCY)"
	-BENCH_SIMULATE="timeout $(SLOT7_PROBE_TIMEOUT) $(BENCH_SIMULATE)" BENCH_PARALLEL=1 scripts/run_release_bench.sh \
	    $(SLOT7_PROBE_DIR)/latency_limit/design.json $(SLOT7_COPY)/rtl $(SLOT7_PROBE_DIR)/latency_limit/tb \
	    $(SLOT7_PROBE_DIR)/latency_limit/logs "$(SLOT7_PROBE_LATENCY) $(SLOT7_PROBE_PLANT)"
	@logs=$(SLOT7_PROBE_DIR)/latency_limit/logs; \
	run=$$(echo "$(SLOT7_PROBE_LATENCY)" | tr -d '+' | tr ' /' ',_'); \
	planted=$$run,$$(echo "$(SLOT7_PROBE_PLANT)" | tr -d '+'); \
	value=$$(echo "$(SLOT7_PROBE_PLANT)" | sed 's/.*=//'); \
	grep -qx "PASS $$run" $$logs/results.txt \
	    || { echo "FAIL probe latency limit: the run without a plant does not pass ($$logs/$$run.log)"; exit 1; }; \
	grep -q "^FAIL $$planted " $$logs/results.txt \
	    || { echo "FAIL probe latency limit: the planted run does not fail ($$logs/$$planted.log)"; exit 1; }; \
	grep -q "^PLANT slots 7 to $$value at core cycle " $$logs/$$planted.log \
	    || { echo "FAIL probe latency limit: the slot count was not planted"; exit 1; }; \
	first=$$(grep -m1 '^ERROR' $$logs/$$planted.log); \
	echo "$$first" | grep -q " latency: [0-9.]* cycles per feature, faster than $$value slots allow at L = [0-9.]* ([0-9.]*)$$" \
	    || { echo "FAIL probe latency limit: first error is not the lower limit's: $${first:-none}"; exit 1; }; \
	grep -qx 'BENCH FAIL latency with 1 errors' $$logs/$$planted.log \
	    || { echo "FAIL probe latency limit: another check failed too: $$(grep -m1 '^BENCH' $$logs/$$planted.log)"; exit 1; }; \
	echo "$$first"; \
	echo "PASS probe latency limit: the lower limit past the bound fails on its own"

# The four-state reset check with window bank 0's held read flag left out of
# the reset in the RTL. The netlists stay as built, so only the RTL run may
# show unknown samples, and only of that register.
SLOT7_PROBE_RECIPE := $(SLOT7_SOURCE)/probes/klt_window_gather.sv.sed
SLOT7_RESET_CHECK   = BUILD_DIR=$(SLOT7_DIR) DESIGN_FILE=$(SLOT7_DESIGN) FLOW_GRADE=$(SLOT7_SETTINGS) \
                      RESET_XPROP_REGISTERS=$(SLOT7_SOURCE)/reset_registers.txt \
                      CHECK_SIMULATE="timeout $(SLOT7_PROBE_TIMEOUT) $(CHECK_SIMULATE)" scripts/check_reset_xprop.sh

slot7-probe-reset-flag: $(SLOT7_COPY)/patched
	@rm -rf $(SLOT7_PROBE_DIR)/reset_flag
	@mkdir -p $(SLOT7_PROBE_DIR)/reset_flag
	@logs=$(SLOT7_PROBE_DIR)/reset_flag; \
	$(SLOT7_RESET_CHECK) > $$logs/unedited.log 2>&1; \
	tail -1 $$logs/unedited.log; \
	tail -1 $$logs/unedited.log | grep -q '^PASS reset_xprop: ' \
	    || { echo "FAIL probe reset flag: the check does not pass without the recipe ($$logs/unedited.log)"; exit 1; }; \
	$(SLOT7_RESET_CHECK) $(SLOT7_PROBE_RECIPE) > $$logs/recipe.log 2>&1; \
	status=$$?; \
	cp build/checks/reset_xprop/rtl.log $$logs/recipe_rtl.log 2>/dev/null; \
	grep -v '^[a-z]*: UNKNOWN ' $$logs/recipe.log | grep -v '^[a-z]*: [a-z]* \(registers \)\?0 unknown \|scan_out '; \
	test $$status -ne 0 || { echo "FAIL probe reset flag: the check passes with the recipe"; exit 1; }; \
	grep -qx 'Edited by $(SLOT7_PROBE_RECIPE)' $$logs/recipe.log \
	    || { echo "FAIL probe reset flag: the recipe was not applied"; exit 1; }; \
	tail -1 $$logs/recipe.log | grep -qx 'FAIL reset_xprop: rtl 0, synth 0, routed 0 unknown control samples and rtl [1-9][0-9]*, synth 0, routed 0 unknown register samples in three scenarios' \
	    || { echo "FAIL probe reset flag: not the register result expected: $$(tail -1 $$logs/recipe.log)"; exit 1; }; \
	named=$$(sed -n 's/^UNKNOWN [a-z]* \([^ ]*\) at .*/\1/p' $$logs/recipe_rtl.log | sort -u); \
	test "$$named" = u_window_gather.held_valid \
	    || { echo "FAIL probe reset flag: unknown samples name '$$(echo $$named)', not u_window_gather.held_valid alone"; exit 1; }; \
	echo "PASS probe reset flag: the reset check fails on u_window_gather.held_valid alone"

slot7-probes: slot7-probe-latency-limit slot7-probe-reset-flag

.PHONY: slot7-probe-latency-limit slot7-probe-reset-flag slot7-probes
