#!/usr/bin/env bash
# =============================================================================
# run_release_bench.sh
# A release's bench runs on one RTL folder
# =============================================================================
# Usage: run_release_bench.sh DESIGN_JSON RTL_DIR TB_DIR LOG_DIR [RUN...]
#
# Runs every plusargs line of DESIGN_JSON's bench and each extra RUN with
# BENCH_SIMULATE, the RTL from RTL_DIR and the bench from TB_DIR, up to
# BENCH_PARALLEL at once. A run passes on exit status 0 with BENCH PASS as
# its last line. A random start takes BENCH_RANDOM_START as
# scripts/run_bench_sim.sh does.

set -u

design="${1:?design file}"
rtl_dir="${2:?RTL folder}"
tb_dir="${3:?bench folder}"
log_dir="${4:?log folder}"
shift 4

simulate="${BENCH_SIMULATE:?BENCH_SIMULATE is not set}"
parallel="${BENCH_PARALLEL:-4}"
kit_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
clock_gate_model=$(ls "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -1)

[ -n "$clock_gate_model" ] || { echo "FAIL release bench: no clock gate model in $kit_models"; exit 1; }
[ -f "$tb_dir/files.f" ] || { echo "FAIL release bench: no $tb_dir/files.f"; exit 1; }
[ -d "$rtl_dir" ] || { echo "FAIL release bench: no RTL folder $rtl_dir"; exit 1; }

mkdir -p "$log_dir"
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])") || exit 1
python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))" > "$log_dir/runs.txt" || exit 1
for run in "$@"; do
    echo "$run" >> "$log_dir/runs.txt"
done
sed -e "s|^rtl/|$rtl_dir/|" -e "s|^tb/|$tb_dir/|" "$tb_dir/files.f" > "$log_dir/files.f"

# ---- One run ----------------------------------------------------------------

run_one() {
    plusargs="$1"
    name=$(echo "$plusargs" | tr -d '+' | tr ' /' ',_')
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    start=""
    if [[ " $plusargs " == *" +verilator+rand+reset+2 "* ]]; then
        start_seed=$(echo "$plusargs" | sed -n 's/.*+verilator+seed+\([0-9]*\).*/\1/p')
        if [ -z "${BENCH_RANDOM_START:-}" ] || [ -z "$start_seed" ]; then
            echo "FAIL $name: a random start needs BENCH_RANDOM_START and +verilator+seed+N"
            return
        fi
        start="${BENCH_RANDOM_START//SEED/$start_seed}"
    fi
    $simulate -f "$log_dir/files.f" -v "$clock_gate_model" --top kokkola_klt_tb --seed "${seed:-1}" \
        $start $plusargs +period_ns="$period" > "$log_dir/$name.log" 2>&1
    status=$?
    last=$(grep -v '^[[:space:]]*$' "$log_dir/$name.log" | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        echo "PASS $name"
    else
        echo "FAIL $name (exit $status): $(grep -m 1 '^BENCH' "$log_dir/$name.log" || echo "$last")"
    fi
}
export -f run_one
export log_dir simulate clock_gate_model period

# ---- All runs -----------------------------------------------------------------

tr '\n' '\0' < "$log_dir/runs.txt" | xargs -0 -P "$parallel" -I{} bash -c 'run_one "$1"' _ {} > "$log_dir/results.txt"
total=$(grep -c . "$log_dir/runs.txt")
passed=$(grep -c '^PASS ' "$log_dir/results.txt")
grep '^FAIL ' "$log_dir/results.txt"
echo "$passed of $total runs passed"
[ "$passed" -eq "$total" ]
