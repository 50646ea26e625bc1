#!/usr/bin/env bash
# =============================================================================
# check_reset_xprop.sh
# Control outputs known after each reset, from X
# =============================================================================
# Usage: check_reset_xprop.sh [RECIPE.sed]
# A recipe is named after the file that it edits, and the runs then use the
# edited copy. kokkola_klt.sv.sed edits that RTL file, and kokkola_klt.v.sed
# both netlists. RESET_XPROP_NETLIST overrides the synthesized netlist and
# RESET_XPROP_ROUTED the routed one.

set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/kokkola_klt}
synth_netlist=${RESET_XPROP_NETLIST:-$build_dir/synth/kokkola_klt.v}
routed_netlist=${RESET_XPROP_ROUTED:-$build_dir/views/kokkola_klt.v}
recipe=${1:-}
work=build/checks/reset_xprop
models=build/checks/models
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
rm -rf "$work"
mkdir -p "$work" "$models"

fail() {
    echo "FAIL reset_xprop: $*"
    exit 1
}

tool_variable() {
    printf 'show:\n\t@echo $(%s)\n' "$1" | make --no-print-directory -s -f tools/tools.mk -f - show
}
simulate=${CHECK_SIMULATE:-$(tool_variable CHECK_SIMULATE)}
gate_flags=${CHECK_GATE_FLAGS:-$(tool_variable CHECK_GATE_FLAGS)}
[ -n "$simulate" ] || fail "no simulator command (CHECK_SIMULATE)"

[ -f "$synth_netlist" ] || fail "no synthesized netlist $synth_netlist"
[ -f "$routed_netlist" ] || fail "no routed netlist $routed_netlist (make views writes it)"

# ---- Cell models ------------------------------------------------------------

# The kit's models are RVT only, so LVT and SLVT copies are made by name.
# Each is written under a temporary name first, since other checks may be
# reading the same folder. empty.v holds the tap, filler and decap cells.
for vt in R L SL; do
    for file in "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v "$kit_models"/empty.v; do
        [ -f "$file" ] || fail "no cell models in $kit_models"
        group=$(basename "$file" | sed 's/^asap7sc7p5t_\([A-Z]*\)_.*/\1/; s/\.v$//')
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$models/${group}_$vt.v.$$"
        mv "$models/${group}_$vt.v.$$" "$models/${group}_$vt.v"
    done
done
sram_models=(sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v)
cell_models=()
for file in "$models"/*.v; do
    cell_models+=(-v "$file")
done

grep -hoE '^\s*(module|primitive)\s+[A-Za-z_][A-Za-z0-9_]*' "$models"/*.v "${sram_models[@]}" \
    | awk '{print $2}' | sort -u > "$work/modules.txt"

# A cell without a model would be left as an empty box, with its outputs
# floating, so every cell of a netlist must be found among the models.
check_models() {
    local missing
    missing=$(grep -oE '^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(' "$1" \
        | awk '$1 != "module" {print $1}' | sort -u | comm -23 - "$work/modules.txt")
    [ -z "$missing" ] || fail "no model for $(echo $missing | wc -w) cells of $1: $(echo $missing | cut -c1-200)"
}

# ---- Sources ----------------------------------------------------------------

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in design.json"

# edit SOURCE COPY: applies the recipe, and returns 1 if nothing changed
edit() {
    sed -f "$recipe" "$1" > "$2"
    ! cmp -s "$1" "$2"
}

if [ -n "$recipe" ]; then
    [ -f "$recipe" ] || fail "no recipe $recipe"
    target=$(basename "$recipe" .sed)
    edited=0
    for index in "${!rtl_files[@]}"; do
        if [ "$(basename "${rtl_files[$index]}")" = "$target" ]; then
            edit "${rtl_files[$index]}" "$work/$target" || fail "recipe $recipe changes nothing in $target"
            rtl_files[$index]=$work/$target
            edited=1
        fi
    done
    if [ "$target" = "$(basename "$routed_netlist")" ]; then
        edit "$synth_netlist" "$work/synth_$target" && synth_netlist=$work/synth_$target && edited=1
        edit "$routed_netlist" "$work/routed_$target" && routed_netlist=$work/routed_$target && edited=1
        [ $edited -eq 1 ] || fail "recipe $recipe changes nothing in either netlist"
    fi
    [ $edited -eq 1 ] || fail "recipe $recipe names neither an RTL file nor the netlist"
    echo "Edited by $recipe"
fi

check_models "$synth_netlist"
check_models "$routed_netlist"

# ---- Runs -------------------------------------------------------------------

# run NAME FILES...: simulates the three scenarios and prints their results
run() {
    local name=$1 log=$work/$1.log
    shift
    $simulate "$@" scripts/check_reset_xprop.sv --top check_reset_xprop > "$log" 2>&1 ||
        fail "$name run stopped with an error, see $log: $(grep -m1 -i error "$log")"
    [ "$(grep -c '^RESULT [a-z]* [0-9]* unknown' "$log")" -eq 3 ] ||
        fail "$name run ended without a result for each scenario, see $log"
    [ "$(grep -c '^START [a-z]* 5 of 5 ' "$log")" -eq 3 ] ||
        fail "$name run did not start from an unknown state: $(grep '^START' "$log" | tr '\n' ' ')"
    grep '^UNKNOWN' "$log" | sed "s/^/$name: /" | head -10
    sed -n "s/^RESULT /$name: /p; s/^SCAN /$name: /p" "$log"
}

run rtl "${rtl_files[@]}" "${sram_models[@]}" "${cell_models[@]}"
run synth $gate_flags "$synth_netlist" "${sram_models[@]}" "${cell_models[@]}"
run routed $gate_flags "$routed_netlist" "${sram_models[@]}" "${cell_models[@]}"

# ---- Result -----------------------------------------------------------------

summary=""
total=0
for name in rtl synth routed; do
    count=$(awk '/^RESULT/ {sum += $3} END {print sum}' "$work/$name.log")
    summary="$summary, $name $count"
    total=$((total + count))
done
summary="${summary#, } unknown control samples in three scenarios"
if [ "$total" -eq 0 ]; then
    echo "PASS reset_xprop: $summary"
else
    echo "FAIL reset_xprop: $summary"
    exit 1
fi
