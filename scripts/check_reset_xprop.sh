#!/usr/bin/env bash
# =============================================================================
# check_reset_xprop.sh
# Control outputs known after each reset, from X
# =============================================================================
# Usage: check_reset_xprop.sh [RECIPE.sed]
# A recipe is named after the file that it edits, and the runs then use the
# edited copy. kokkola_klt.sv.sed edits that RTL file, and kokkola_klt.v.sed
# both netlists. RESET_XPROP_NETLIST overrides the synthesized netlist and
# RESET_XPROP_ROUTED the routed one. RESET_XPROP_REGISTERS names a list of
# registers that must also be known after reset, one a line: the reset domain
# (core or fabric), the RTL signal below the top and the netlist flops of its
# bits. RESET_XPROP_ROUTED_REGISTERS, if set, gives the routed netlist's
# flops in the same form, where a metal-only change put registers on spares.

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
# Models of the SRAM masters that the layout settings name (FLOW_GRADE)
mapfile -t sram_masters < <(printf 'source flow/settings.tcl\nputs [join $sram_masters \\n]\n' | tclsh)
[ ${#sram_masters[@]} -gt 0 ] || fail "no SRAM masters from flow/settings.tcl"
sram_models=()
for master in "${sram_masters[@]}"; do
    [ -f "sim/models/$master.v" ] || fail "no SRAM model sim/models/$master.v"
    sram_models+=("sim/models/$master.v")
done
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

design_file=${DESIGN_FILE:-design.json}
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file")
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in $design_file"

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

# ---- Named registers --------------------------------------------------------

# probe LIST OUT [NETLIST]: writes the macros that sample the listed registers
# in the RTL, or their flops' outputs in NETLIST
probe() {
    python3 - "$@" <<'EOF'
import re, sys

listing, out = sys.argv[1:3]
netlist = open(sys.argv[3]).read() if len(sys.argv) > 3 else None
calls = {"core": [], "fabric": []}
bits = []

def flop_output(number, flop):
    name = flop if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else "\\" + flop + " "
    cell = re.search(r"^\s*\S+\s+" + re.escape(name.strip()) + r"\s*\(([^;]*)\)\s*;", netlist, re.M)
    if not cell:
        sys.exit(f"{listing}:{number}: no flop {flop} in {sys.argv[3]}")
    pin = re.search(r"\.(QN?)\s*\(", cell.group(1))
    if not pin:
        sys.exit(f"{listing}:{number}: flop {flop} has neither Q nor QN")
    return f"dut.{name}.{pin.group(1)}"

for number, line in enumerate(open(listing), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if len(words) < 3 or words[0] not in calls:
        sys.exit(f"{listing}:{number}: expected core or fabric, a signal and its flops")
    domain, signal, flops = words[0], words[1], words[2:]
    if netlist is None:
        value = f"dut.{signal}"
    else:
        value = "{" + ", ".join(flop_output(number, flop) for flop in reversed(flops)) + "}"
    calls[domain].append(f'sample_register("{signal}", $isunknown({value}));')
    bits.append(value)

if not bits:
    sys.exit(f"{listing}: no registers")

with open(out, "w") as file:
    for domain, lines in calls.items():
        file.write(f"`define RESET_XPROP_{domain.upper()}_REGISTERS")
        file.write("".join(f" \\\n  {line}" for line in lines) + "\n")
    file.write("`define RESET_XPROP_REGISTER_BITS {" + ", ".join(bits) + "}\n")
EOF
}

registers=${RESET_XPROP_REGISTERS:-}
rtl_probe=()
synth_probe=()
routed_probe=()
if [ -n "$registers" ]; then
    [ -f "$registers" ] || fail "no register list $registers"
    error=$(probe "$registers" "$work/registers_rtl.sv" 2>&1) || fail "$error"
    error=$(probe "$registers" "$work/registers_synth.sv" "$synth_netlist" 2>&1) || fail "$error"
    routed_registers=${RESET_XPROP_ROUTED_REGISTERS:-$registers}
    [ -f "$routed_registers" ] || fail "no register list $routed_registers"
    error=$(probe "$routed_registers" "$work/registers_routed.sv" "$routed_netlist" 2>&1) || fail "$error"
    rtl_probe=("$work/registers_rtl.sv")
    synth_probe=("$work/registers_synth.sv")
    routed_probe=("$work/registers_routed.sv")
    echo "Registers from $registers"
fi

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
    if [ -n "$registers" ]; then
        [ "$(grep -c '^REGISTERS [a-z]* [0-9]* unknown' "$log")" -eq 3 ] ||
            fail "$name run ended without a register result for each scenario, see $log"
        [ "$(grep -c '^START [a-z]* registers \([0-9]*\) of \1 ' "$log")" -eq 3 ] ||
            fail "$name run did not start with unknown registers: $(grep '^START [a-z]* registers' "$log" | tr '\n' ' ')"
    fi
    grep '^UNKNOWN' "$log" | sed "s/^/$name: /" | head -10
    sed -n "s/^RESULT /$name: /p; s/^REGISTERS \([a-z]*\) /$name: \1 registers /p; s/^SCAN /$name: /p" "$log"
}

# The probe files define the register macros, so they come ahead of the testbench
run rtl "${rtl_probe[@]}" "${rtl_files[@]}" "${sram_models[@]}" "${cell_models[@]}"
run synth $gate_flags "${synth_probe[@]}" "$synth_netlist" "${sram_models[@]}" "${cell_models[@]}"
run routed $gate_flags "${routed_probe[@]}" "$routed_netlist" "${sram_models[@]}" "${cell_models[@]}"

# A flop list that misses bits of a register shows as a width difference
if [ -n "$registers" ]; then
    register_width() {
        sed -n 's/^START [a-z]* registers [0-9]* of \([0-9]*\) .*/\1/p' "$work/$1.log" | sort -u
    }
    for name in synth routed; do
        [ "$(register_width $name)" = "$(register_width rtl)" ] ||
            fail "$name run has $(register_width $name) register bits, the RTL $(register_width rtl)"
    done
fi

# ---- Result -----------------------------------------------------------------

summary=""
total=0
for name in rtl synth routed; do
    count=$(awk '/^RESULT/ {sum += $3} END {print sum}' "$work/$name.log")
    summary="$summary, $name $count"
    total=$((total + count))
done
summary="${summary#, } unknown control samples"
if [ -n "$registers" ]; then
    register_summary=""
    for name in rtl synth routed; do
        count=$(awk '/^REGISTERS/ {sum += $3} END {print sum}' "$work/$name.log")
        register_summary="$register_summary, $name $count"
        total=$((total + count))
    done
    summary="$summary and ${register_summary#, } unknown register samples"
fi
summary="$summary in three scenarios"
if [ "$total" -eq 0 ]; then
    echo "PASS reset_xprop: $summary"
else
    echo "FAIL reset_xprop: $summary"
    exit 1
fi
