#!/usr/bin/env bash
# =============================================================================
# index_plant.sh
# Release 1.7 index checks fail on every planted value
# =============================================================================
# Usage: index_plant.sh DESIGN_JSON RTL_DIR TB_DIR LOG_DIR
#
# Runs +test=short once without a plant, which must pass, and once for each
# index of TB_DIR/klt_tb_index_checks.sv and each value past its end: 3 for
# the skid buffers and the tile block, 7 to 15 for a slot number, and 126
# and 127 for a window word. BENCH_SIMULATE runs the bench, up to
# BENCH_PARALLEL at once.

set -u

design="${1:?design file}"
rtl_dir="${2:?RTL folder}"
tb_dir="${3:?bench folder}"
log_dir="${4:?log folder}"

simulate="${BENCH_SIMULATE:?BENCH_SIMULATE is not set}"
parallel="${BENCH_PARALLEL:-4}"
kit_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
clock_gate_model=$(ls "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -1)
checks="$tb_dir/klt_tb_index_checks.sv"

[ -n "$clock_gate_model" ] || { echo "FAIL slot7 index plant: no clock gate model in $kit_models"; exit 1; }
[ -f "$checks" ] || { echo "FAIL slot7 index plant: no $checks"; exit 1; }
[ -f "$tb_dir/files.f" ] || { echo "FAIL slot7 index plant: no $tb_dir/files.f"; exit 1; }

rm -rf "$log_dir"
mkdir -p "$log_dir"
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])") || exit 1
sed -e "s|^rtl/|$rtl_dir/|" -e "s|^tb/|$tb_dir/|" "$tb_dir/files.f" > "$log_dir/files.f"
mapfile -t names < <(sed -n '/NAMES \[CHECKS\]/,/};/s/^ *"\([a-z_]*\)".*/\1/p' "$checks")
[ "${#names[@]}" -gt 0 ] || { echo "FAIL slot7 index plant: no checked index found in $checks"; exit 1; }

# ---- Plants -----------------------------------------------------------------

echo "none" > "$log_dir/plants.txt"
for name in "${names[@]}"; do
    case "$name" in
        req_skid_* | fill_skid_* | fill_block) values="3" ;;
        window_word)                           values="126 127" ;;
        *)                                     values="7 8 9 10 11 12 13 14 15" ;;
    esac
    for value in $values; do
        echo "$name $value" >> "$log_dir/plants.txt"
    done
done

# A planted run is caught when it fails, the plant was placed with its
# value, and the first range failure names the planted index.
run_plant() {
    name="${1% *}"
    value="${1#* }"
    if [ "$1" = none ]; then
        log="$log_dir/none.log"
        $simulate -f "$log_dir/files.f" -v "$clock_gate_model" --top kokkola_klt_tb --seed 1 \
            +test=short +seed=1 +period_ns="$period" > "$log" 2>&1
        status=$?
        last=$(grep -v '^[[:space:]]*$' "$log" | tail -1)
        if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then echo "PASS none"; else echo "FAIL none (exit $status): $last"; fi
        return
    fi
    log="$log_dir/${name}_$value.log"
    $simulate -f "$log_dir/files.f" -v "$clock_gate_model" --top kokkola_klt_tb --seed 1 \
        +test=short +seed=1 +plant_index="$name" +plant_value="$value" +period_ns="$period" > "$log" 2>&1
    status=$?
    placed=$(grep -c "^INDEX PLANT $name at core cycle [0-9]*, value $value\$" "$log")
    first=$(grep -m1 -o 'INDEX FAIL [a-z_]*:' "$log" | sed 's/INDEX FAIL \(.*\):/\1/')
    if [ "$status" -ne 0 ] && [ "$placed" -eq 1 ] && [ "$first" = "$name" ]; then
        echo "PASS $name $value"
    else
        echo "FAIL $name $value (exit $status, placed $placed, first failure '${first:-none}')"
    fi
}
export -f run_plant
export log_dir simulate clock_gate_model period

tr '\n' '\0' < "$log_dir/plants.txt" | xargs -0 -P "$parallel" -I{} bash -c 'run_plant "$1"' _ {} > "$log_dir/results.txt"

# ---- Summary ----------------------------------------------------------------

total=$(grep -c . "$log_dir/plants.txt")
passed=$(grep -c '^PASS ' "$log_dir/results.txt")
grep '^FAIL ' "$log_dir/results.txt"
if [ "$passed" -eq "$total" ]; then
    echo "PASS slot7 index plant: $((total - 1)) plants on ${#names[@]} indices caught, unplanted run passes"
    exit 0
fi
echo "FAIL slot7 index plant: $((total - passed)) of $total runs did not behave"
exit 1
