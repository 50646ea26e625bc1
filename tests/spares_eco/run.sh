#!/usr/bin/env bash
# =============================================================================
# run.sh
# Spare check after a metal-only ECO on good and bad inputs
# =============================================================================
# Run from the repository root. The good case is the trial ECO on release
# 1.3, and each bad input is derived from it in the work folder.

set -u

work="${SPARES_ECO_WORK:-build/checks/spares_eco}"
grade="${SPARES_GRADE:-flow/settings_spares.tcl}"
start="${SPARES_ECO_START:-build/kokkola_klt_spares/final/kokkola_klt.def}"
eco="${SPARES_ECO_DEF:-build/kokkola_klt_trial/final/kokkola_klt.def}"
map="${SPARES_ECO_MAP:-build/kokkola_klt_trial/trial_map.tsv}"
mkdir -p "$work"
failed=0

for input in "$start" "$eco" "$map"; do
    if [ ! -r "$input" ]; then
        echo "FAIL spares_eco_test: $input cannot be read"
        exit 1
    fi
done

if ! FLOW_GRADE="$grade" tclsh scripts/spare_plan.tcl > "$work/plan.json"; then
    echo "FAIL spares_eco_test: no plan from $grade"
    exit 1
fi
echo '{}' > "$work/no_plan.json"
prefix=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["prefix"])' "$work/plan.json") || exit 1

# ---- Bad maps ---------------------------------------------------------------

# The first mapped spare is left out
dropped=$(awk -F'\t' 'NR > 1 && $3 != "" { print $3; exit }' "$map")
awk -F'\t' -v spare="$dropped" '!($3 == spare && NR > 1)' "$map" > "$work/map_missing.tsv"

# A hold buffer that the map does not name is added to it
awk -F'\t' 'NR > 1 && $3 != "" { print $3 }' "$map" > "$work/mapped.txt"
idle=$(grep -o -- "- ${prefix}c[0-9]*_HB1xp67_[0-9]* " "$start" | awk '{ print $2 }' \
           | grep -vxF -f "$work/mapped.txt" | head -1)
if [ -z "$dropped" ] || [ -z "$idle" ]; then
    echo "FAIL spares_eco_test: no mapped spare or no free hold buffer found"
    exit 1
fi
cp "$map" "$work/map_free.tsv"
printf 'cell\teco_test_idle\t%s\tHB1xp67_ASAP7_75t_L\n' "$idle" >> "$work/map_free.tsv"

# A row without its master column
awk -F'\t' -v OFS='\t' 'NR == 2 { NF = 3 } { print }' "$map" > "$work/map_short.tsv"

# ---- Bad layouts ------------------------------------------------------------

# The same free spare is removed, or moved by ten sites
awk -v spare="$idle" '
    $1 == "COMPONENTS" { inside = 1; $2 = $2 - 1 }
    $1 == "END" && $2 == "COMPONENTS" { inside = 0 }
    inside && $1 == "-" && $2 == spare { next }
    { print }' "$eco" > "$work/spare_removed.def"
awk -v spare="$idle" '
    $1 == "COMPONENTS" { inside = 1 }
    $1 == "END" && $2 == "COMPONENTS" { inside = 0 }
    inside && $1 == "-" && $2 == spare { for (i = 1; i < NF; i++) if ($i == "PLACED") $(i + 2) += 540 }
    { print }' "$eco" > "$work/spare_moved.def"

# ---- Checks -----------------------------------------------------------------

# Case, layout, plan, map, reach, exit code, and text that the report must
# hold
while IFS='|' read -r name layout plan mapping reach expected finding; do
    python3 scripts/check_spares_eco.py "$layout" "$start" "$plan" "$mapping" ${reach:+--reach "$reach"} \
        --report "$work/$name.rpt" > "$work/$name.log" 2>&1
    status=$?
    last=$(tail -1 "$work/$name.log")
    if [ "$status" -ne "$expected" ]; then
        echo "FAIL spares_eco_test: $name exits $status, not $expected ($last)"
        failed=1
    elif ! grep -qF -- "$finding" "$work/$name.log"; then
        echo "FAIL spares_eco_test: $name fails without '$finding' ($last)"
        failed=1
    else
        echo "$name: exit $status ($(grep -F -- "$finding" "$work/$name.log" | head -1 | cut -c1-120))"
    fi
done <<EOF
good|$eco|$work/plan.json|$map||0|spares_eco: PASS
map_missing|$eco|$work/plan.json|$work/map_missing.tsv||1|FAIL spares used in the layout but not in the map: $dropped
map_free|$eco|$work/plan.json|$work/map_free.tsv||1|FAIL spares in the map that are free in the layout: $idle
spare_removed|$work/spare_removed.def|$work/plan.json|$map||1|FAIL spare cells removed: $idle
spare_moved|$work/spare_moved.def|$work/plan.json|$map||1|FAIL spare cells moved or resized: $idle
short_reach|$eco|$work/plan.json|$map|10|1|registers lie beyond 10 um of a free spare flop
map_short|$eco|$work/plan.json|$work/map_short.tsv||1|spares_eco: FAIL map line
no_plan|$eco|$work/no_plan.json|$map||1|spares_eco: FAIL plan
no_layout|$work/absent.def|$work/plan.json|$map||1|spares_eco: FAIL DEF
EOF

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "PASS spares_eco_test: the check passes the trial ECO and fails every bad input"
