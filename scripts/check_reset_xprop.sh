#!/usr/bin/env bash
# =============================================================================
# check_reset_xprop.sh
# Control outputs known after reset, from an unknown start
# =============================================================================
# Usage: check_reset_xprop.sh [RECIPE.sed]
# A recipe is named after the RTL file that it edits (kokkola_klt.sv.sed), and
# the RTL run then uses the edited copy. RESET_XPROP_NETLIST overrides the
# synthesized netlist.

set -u
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/kokkola_klt}
netlist=${RESET_XPROP_NETLIST:-$build_dir/synth/kokkola_klt.v}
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

# ---- Cell models ------------------------------------------------------------

# The kit's models are RVT only, so LVT and SLVT copies are made by name.
# Each is written under a temporary name first, since other checks may be
# reading the same folder.
for vt in R L SL; do
    for file in "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v "$kit_models"/empty.v; do
        [ -f "$file" ] || fail "no cell models in $kit_models"
        group=$(basename "$file" | sed 's/^asap7sc7p5t_\([A-Z]*\)_.*/\1/; s/\.v$//')
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$models/${group}_$vt.v.$$"
        mv "$models/${group}_$vt.v.$$" "$models/${group}_$vt.v"
    done
done
cell_models=()
for file in "$models"/*.v; do
    cell_models+=(-v "$file")
done

# ---- Sources ----------------------------------------------------------------

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in design.json"
sram_models=(sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v)

if [ -n "$recipe" ]; then
    [ -f "$recipe" ] || fail "no recipe $recipe"
    target=$(basename "$recipe" .sed)
    edited=0
    for index in "${!rtl_files[@]}"; do
        if [ "$(basename "${rtl_files[$index]}")" = "$target" ]; then
            sed -f "$recipe" "${rtl_files[$index]}" > "$work/$target"
            cmp -s "${rtl_files[$index]}" "$work/$target" && fail "recipe $recipe changes nothing in $target"
            rtl_files[$index]=$work/$target
            edited=1
        fi
    done
    [ $edited -eq 1 ] || fail "recipe $recipe names no RTL file"
    echo "RTL edited by $recipe"
fi

# ---- Runs -------------------------------------------------------------------

# run NAME FILES...: simulates and prints the testbench's unknown count
run() {
    local name=$1
    shift
    $simulate "$@" scripts/check_reset_xprop.sv --top check_reset_xprop \
        > "$work/$name.log" 2>&1
    grep '^UNKNOWN' "$work/$name.log" | sed "s/^/$name: /" | head -10
    sed -n 's/^RESULT \([0-9]* unknown of [0-9]* samples\)$/\1/p' "$work/$name.log"
}

[ -f "$netlist" ] || fail "no netlist $netlist"
rtl_result=$(run rtl "${rtl_files[@]}" "${sram_models[@]}" "${cell_models[@]}")
netlist_result=$(run netlist $gate_flags "$netlist" "${sram_models[@]}" "${cell_models[@]}")
echo "$rtl_result" | grep -v ' samples$'
echo "$netlist_result" | grep -v ' samples$'

rtl_count=$(echo "$rtl_result" | sed -n '$s/ samples$//p')
netlist_count=$(echo "$netlist_result" | sed -n '$s/ samples$//p')
[ -n "$rtl_count" ] || fail "RTL run ended without a result, see $work/rtl.log"
[ -n "$netlist_count" ] || fail "netlist run ended without a result, see $work/netlist.log"

summary="RTL $rtl_count, netlist $netlist_count samples after reset"
if [ "${rtl_count%% *}" -eq 0 ] && [ "${netlist_count%% *}" -eq 0 ]; then
    echo "PASS reset_xprop: $summary"
else
    echo "FAIL reset_xprop: $summary"
    exit 1
fi
