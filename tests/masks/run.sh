#!/usr/bin/env bash
# =============================================================================
# run.sh
# Mask comparison on the trial ECO and broken DEFs
# =============================================================================
# Run from the repository root. The trial ECO changes M1 to M7 and V1 to V6
# of release 1.3, so holding M7 must fail and holding the supply layers
# above it must pass. The broken DEFs are derived in the work folder.

set -u

work="${MASKS_WORK:-build/checks/masks}"
start="${MASKS_START:-build/kokkola_klt_spares/final/kokkola_klt.def}"
eco="${MASKS_ECO:-build/kokkola_klt_trial/final/kokkola_klt.def}"
mkdir -p "$work"
failed=0

for input in "$start" "$eco"; do
    if [ ! -r "$input" ]; then
        echo "FAIL masks_test: $input cannot be read"
        exit 1
    fi
done

# ---- Broken DEFs ------------------------------------------------------------

# A routing statement with a word that is neither a via nor a keyword
awk '!done && /^      NEW M2 \( [0-9]+ [0-9]+ \) VIA23$/ { sub(/VIA23$/, "VIA23 SIDEWAYS"); done = 1 } { print }' \
    "$eco" > "$work/bad_word.def"

# The file cut off inside NETS
head -n "$(( $(grep -n '^NETS ' "$eco" | cut -d: -f1) + 1000 ))" "$eco" > "$work/cut_short.def"

# ---- Checks -----------------------------------------------------------------

# Case, ECO DEF, held layers, exit code, and text that the output must hold
while IFS='|' read -r name layout held expected finding; do
    # shellcheck disable=SC2086
    python3 scripts/compare_masks.py "$start" "$layout" --hold $held --report "$work/$name.rpt" \
        > "$work/$name.log" 2>&1
    status=$?
    last=$(tail -1 "$work/$name.log")
    if [ "$status" -ne "$expected" ]; then
        echo "FAIL masks_test: $name exits $status, not $expected ($last)"
        failed=1
    elif ! grep -qF -- "$finding" "$work/$name.log"; then
        echo "FAIL masks_test: $name fails without '$finding' ($last)"
        failed=1
    else
        echo "$name: exit $status ($(grep -F -- "$finding" "$work/$name.log" | head -1 | cut -c1-120))"
    fi
done <<LIST
trial_m7|$eco|M7|1|compare_masks: FAIL held layer M7 differs
trial_supply|$eco|V7 M8 V8 M9|0|compare_masks: PASS held layers unchanged: V7 M8 V8 M9
bad_word|$work/bad_word.def|V7 M8 V8 M9|2|via SIDEWAYS is defined neither in the LEF nor in the DEF
cut_short|$work/cut_short.def|V7 M8 V8 M9|2|no END DESIGN
LIST

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "PASS masks_test: M7 of the trial ECO differs, its supply layers hold, and both broken DEFs fail"
