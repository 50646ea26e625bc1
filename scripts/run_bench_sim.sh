#!/usr/bin/env bash
# =============================================================================
# run_bench_sim.sh
# Every bench run in four states, assertions on
# =============================================================================
# The RTL's assertions (sample-path latency among them) only act in the
# four-state simulator, so every run of design.json is repeated there. A run
# passes on exit status 0 with BENCH PASS as its last line.

set -u

simulate="${BENCH_SIMULATE:?BENCH_SIMULATE is not set}"
random_start="${BENCH_RANDOM_START:-}"
kit_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
clock_gate_model=$(ls "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -1)
log_dir="${BENCH_LOG_DIR:-build/bench_sim}"
mkdir -p "$log_dir"

if [ -z "$clock_gate_model" ]; then
    echo "FAIL bench_sim: no clock gate model in $kit_models"
    exit 1
fi

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# A run that asks Verilator for random register values (+verilator+rand+reset+2
# with +verilator+seed+N) starts the block from a random state here as well.
# BENCH_RANDOM_START holds the simulator's options for that, with SEED in
# place of N. Without it such a run fails, since an X start would test less.
passed=0
failed=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    log="$log_dir/$name.log"

    start_options=""
    if [[ " $plusargs " == *" +verilator+rand+reset+2 "* ]]; then
        start_seed=$(echo "$plusargs" | sed -n 's/.*+verilator+seed+\([0-9]*\).*/\1/p')
        if [ -z "$random_start" ] || [ -z "$start_seed" ]; then
            failed=$((failed + 1))
            echo "run $name failed: a random start needs BENCH_RANDOM_START and +verilator+seed+N"
            continue
        fi
        start_options="${random_start//SEED/$start_seed}"
    fi

    $simulate -f tb/files.f -v "$clock_gate_model" --top kokkola_klt_tb --seed "${seed:-1}" \
        $start_options $plusargs +period_ns="$period" > "$log" 2>&1
    status=$?
    last=$(grep -v '^\s*$' "$log" | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "run $name failed (exit $status): $last"
    fi
done

if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    echo "PASS bench_sim: $passed of ${#runs[@]} runs in four states with assertions"
    exit 0
fi
echo "FAIL bench_sim: $failed of ${#runs[@]} runs failed"
exit 1
