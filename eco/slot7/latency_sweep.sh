#!/usr/bin/env bash
# =============================================================================
# latency_sweep.sh
# Run latency over a list of fill delays
# =============================================================================
# Usage: latency_sweep.sh DESIGN_JSON FILES_F LOG_DIR SLOTS BOUND DELAY...
#
# FILES_F is the bench's file list with every path resolved. Each delay is a
# run of +test=latency with +slots=SLOTS and +fill_bound=BOUND, up to
# BENCH_PARALLEL at once under BENCH_SIMULATE. Every run must end with BENCH
# PASS, and the table is written to LOG_DIR/table.txt.

set -u

design="${1:?design file}"
files="${2:?file list}"
log_dir="${3:?log folder}"
slots="${4:?slot count}"
bound="${5:?fill latency bound}"
shift 5
[ "$#" -gt 0 ] || { echo "FAIL latency sweep: no fill delay given"; exit 1; }

simulate="${BENCH_SIMULATE:?BENCH_SIMULATE is not set}"
parallel="${BENCH_PARALLEL:-4}"
kit_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
clock_gate_model=$(ls "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -1)

[ -n "$clock_gate_model" ] || { echo "FAIL latency sweep: no clock gate model in $kit_models"; exit 1; }
[ -f "$files" ] || { echo "FAIL latency sweep: no file list $files"; exit 1; }

rm -rf "$log_dir"
mkdir -p "$log_dir"
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])") || exit 1

# ---- Runs -------------------------------------------------------------------

run_delay() {
    delay="$1"
    $simulate -f "$files" -v "$clock_gate_model" --top kokkola_klt_tb --seed 17 \
        +test=latency +seed=17 +slots="$slots" +fill_delay="$delay" +fill_bound="$bound" \
        +case_override=eco/slot7/cases +period_ns="$period" > "$log_dir/delay_$delay.log" 2>&1
    echo "$delay $?" > "$log_dir/delay_$delay.status"
}
export -f run_delay
export simulate files clock_gate_model slots bound log_dir period

printf '%s\n' "$@" | xargs -P "$parallel" -I{} bash -c 'run_delay "$1"' _ {}

# ---- Table ------------------------------------------------------------------

failed=0
printf '%7s %9s %7s %10s %9s %13s\n' delay "L mean" "L max" iteration feature "(L+1024)/$slots" > "$log_dir/table.txt"
for delay in "$@"; do
    log="$log_dir/delay_$delay.log"
    status=$(cut -d' ' -f2 "$log_dir/delay_$delay.status" 2>/dev/null)
    last=$(grep -v '^[[:space:]]*$' "$log" | tail -1)
    fill=$(sed -n 's/^INFO latency: fill delay [0-9]* cycles, fill complete \([0-9.]*\) cycles after its request (at most \([0-9]*\)).*/\1 \2/p' "$log")
    rate=$(sed -n 's/^INFO latency: \([0-9.]*\) cycles per iteration, \([0-9.]*\) per eight-iteration feature, \([0-9.]*\) from .*/\1 \2 \3/p' "$log")
    if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ]; then
        echo "FAIL latency sweep: delay $delay: $(grep -m 1 '^ERROR\|^BENCH' "$log" || echo "$last")"
        failed=1
    fi
    if [ -z "$fill" ] || [ -z "$rate" ]; then
        echo "FAIL latency sweep: delay $delay: no fill latency or throughput in $log"
        failed=1
        continue
    fi
    read -r mean most <<< "$fill"
    read -r iteration feature limit <<< "$rate"
    printf '%7s %9s %7s %10s %9s %13s\n' "$delay" "$mean" "$most" "$iteration" "$feature" "$limit" >> "$log_dir/table.txt"
done
cat "$log_dir/table.txt"
[ "$failed" -eq 0 ] && echo "PASS latency sweep: $# delays at $slots slots"
[ "$failed" -eq 0 ]
