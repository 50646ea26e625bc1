#!/usr/bin/env bash
# =============================================================================
# equivalence.sh
# Proves a layout netlist equal to the RTL with eqcheck
# =============================================================================

set -euo pipefail

usage="usage: tools/equivalence.sh [--fault RECIPE] DATABASE.odb [WORK_FOLDER]"
fault=""
if [[ "${1:-}" == "--fault" ]]; then
    [[ $# -ge 2 ]] || { echo "$usage" >&2; exit 4; }
    fault="$(realpath "$2")"
    shift 2
fi
[[ $# -ge 1 ]] || { echo "$usage" >&2; exit 4; }

database="$(realpath "$1")"
work="$(realpath -m "${2:-$(dirname "$database")/equivalence}")"
hints="$(dirname "$database")/synth/hints"
threads="${EQUIVALENCE_THREADS:-6}"

rm -rf "$work"
mkdir -p "$work/in"

# ---- Libraries and sources --------------------------------------------------

# DESIGN_FILE names the design description, release 1.0's by default
libraries=$(printf 'source flow/settings.tcl\nputs [join $synthesis_libs " "]\n' | tclsh)
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_FILE:-design.json}")
library_args=()
library_paths=()
for library in $libraries; do
    library_args+=(--lib "$library")
    library_paths+=("$(realpath "$library")")
done

# ---- Reference --------------------------------------------------------------

# --names verilog is the naming of read_rtl -arrays words in synth.tcl, so
# the first stage of the hints reads the arrays as the reference does. The
# scan outputs are tied low in the RTL and driven by the chains in the layout,
# so both sides lose them.
gatesyn ref --top kokkola_klt --names verilog --threads 4 "${library_args[@]}" \
    --remove-port scan_out --remove-port fab_scan_out \
    --findings "$work/ref.findings" -o "$work/in/ref.v" $rtl_files \
    > "$work/ref.log" 2>&1

# ---- Candidate --------------------------------------------------------------

printf 'read_db %s\nwrite_verilog %s\n' "$database" "$work/net_full.v" > "$work/write_netlist.tcl"
laypnr -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
python3 scripts/drop_ports.py "$work/net_full.v" "$work/in/net.v" scan_out fab_scan_out

cp -r "$hints" "$work/in/hints"

# ---- Fault ------------------------------------------------------------------

# The recipe names one instance and the cell that replaces its own. A recipe
# that matches no instance stops the run, because the unchanged netlist would
# otherwise pass.
if [[ -n "$fault" ]]; then
    recipe() { awk -v key="$1" '$1 == key { print $2 }' "$fault"; }
    instance="$(recipe instance)"
    from="$(recipe from)"
    to="$(recipe to)"
    awk -v instance="$instance" -v from="$from" -v to="$to" '
        $1 == from && $2 == instance { sub(from, to); changed++ }
        { print }
        END { exit changed != 1 }' "$work/in/net.v" > "$work/in/net_fault.v" \
        || { echo "fault: no $from $instance in the netlist" >&2; exit 4; }
    mv "$work/in/net_fault.v" "$work/in/net.v"
    echo "fault: $instance changed from $from to $to"
fi

# ---- Job --------------------------------------------------------------------

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: kokkola_klt"
    echo "verilog_design2_top: kokkola_klt"
    printf "liberty_files: [%s]\n" "$(IFS=,; echo "${library_paths[*]}" | sed 's/,/, /g')"
    echo "clock: [core_clk, fab_clk]"

    # Claim
    # Each key of this group lets something off (a '*' key of eqcheck), and
    # none of them can go. The reference holds word registers named by cell,
    # which no name pairs with the netlist's flops, so the registers are free
    # and the stages relate them. Under replace every power-up of the netlist
    # must act as one of the RTL, with no reset assumed.
    echo "mode: replace"
    # The RTL reads past the end of the three-entry skid buffers and the slot
    # arrays (SV-276 in ref.log). The reference holds x there and synthesis a
    # value of its choice, so an x of the reference may take any value. That
    # is sound only because no such index leaves range in operation: the
    # bench checks all 14 of them in every run, and make index-plant shows
    # each check failing on a planted out-of-range index.
    echo "golden_x: dont_care"
    # The reference is written in word-level cells
    echo "coarse_cells: true"
    # With two clocks the rule leaves the search without a relation. core_clk
    # and fab_clk have no crossings, and glitches on clocks and resets go
    # unchecked.
    echo "control_rule: off"
    # Scan flops and clock gates take scan_en, which has no function in the
    # RTL, so the proof covers the functional mode. test_mode stays free,
    # since its reset bypass is in both designs.
    echo "constants: {scan_en: 0}"

    # Search
    echo "hints: ['in/hints']"
    echo "budget_wall_s: 300"
    echo "threads: $threads"

    # Reports
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# ---- Proof ------------------------------------------------------------------

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real work folder with its inputs one level below.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h -E "Found difference for|Verdict:" eqcheck.out | sed -E 's/^(\[[^]]*\] ){3}//' || tail -5 eqcheck.out
python3 - <<'REPORT' || true
import json
report = json.load(open("report.json"))
if report["verdict"] != "EQUIVALENT":
    print("why: %s" % report["why"])
print("eqcheck: %.0f s" % report["resources"]["wall_s"])
REPORT
exit "$status"
