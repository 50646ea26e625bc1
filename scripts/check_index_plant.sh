#!/usr/bin/env bash
# =============================================================================
# check_index_plant.sh
# Each index range check fails on a planted index
# =============================================================================

set -u

simulate="${BENCH_SIMULATE:?BENCH_SIMULATE is not set}"
kit_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
clock_gate_model=$(ls "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -1)
log_dir="${INDEX_PLANT_LOG_DIR:-build/index_plant}"
checks=tb/klt_tb_index_checks.sv
mkdir -p "$log_dir"

if [ -z "$clock_gate_model" ]; then
    echo "FAIL index_plant: no clock gate model in $kit_models"
    exit 1
fi

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t names < <(sed -n '/NAMES \[CHECKS\]/,/};/s/^ *"\([a-z_]*\)".*/\1/p' "$checks")

if [ "${#names[@]}" -eq 0 ]; then
    echo "FAIL index_plant: no checked index found in $checks"
    exit 1
fi

run_short() {
    $simulate -f tb/files.f -v "$clock_gate_model" --top kokkola_klt_tb --seed 1 \
        +test=short +seed=1 "$@" +period_ns="$period"
}

# ---- Unplanted run ----------------------------------------------------------

failed=0
run_short > "$log_dir/none.log" 2>&1
status=$?
last=$(grep -v '^\s*$' "$log_dir/none.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "unplanted run failed (exit $status): $last"
    failed=$((failed + 1))
fi

# ---- Planted runs -----------------------------------------------------------

# A planted run passes the check when it fails, the plant was placed, and
# the first range failure names the planted index.
for name in "${names[@]}"; do
    log="$log_dir/$name.log"
    run_short +plant_index="$name" > "$log" 2>&1
    status=$?
    placed=$(grep -c "^INDEX PLANT $name at core cycle" "$log")
    first=$(grep -m1 -o 'INDEX FAIL [a-z_]*:' "$log" | sed 's/INDEX FAIL \(.*\):/\1/')
    if [ "$status" -ne 0 ] && [ "$placed" -eq 1 ] && [ "$first" = "$name" ]; then
        echo "plant $name: caught ($(grep -m1 '^INDEX PLANT' "$log" | sed 's/^INDEX PLANT [a-z_]* //'))"
    else
        echo "plant $name: not caught (exit $status, placed $placed, first failure '${first:-none}')"
        failed=$((failed + 1))
    fi
done

if [ "$failed" -eq 0 ]; then
    echo "PASS index_plant: ${#names[@]} planted indices caught, unplanted run passes"
    exit 0
fi
echo "FAIL index_plant: $failed of $((${#names[@]} + 1)) runs did not behave"
exit 1
