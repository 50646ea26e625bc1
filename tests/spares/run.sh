#!/usr/bin/env bash
# =============================================================================
# run.sh
# Spare cell check on a good and two broken layouts
# =============================================================================
# Run from the repository root. The layouts are synthetic unless SPARES_DEF
# names a layout with spares, from which the broken ones are then derived.

set -u

work="${SPARES_WORK:-build/checks/spares}"
grade="${SPARES_GRADE:-flow/settings_spares.tcl}"
mkdir -p "$work"
failed=0

# ---- Plan -------------------------------------------------------------------

if FLOW_GRADE=flow/settings_1200.tcl tclsh scripts/spare_plan.tcl > "$work/no_plan.json" 2> "$work/no_plan.log"; then
    echo "FAIL spares_test: the plan was printed from settings without spares"
    failed=1
else
    echo "plan without spares: exit 1 ($(tail -1 "$work/no_plan.log"))"
fi

if ! FLOW_GRADE="$grade" tclsh scripts/spare_plan.tcl > "$work/plan.json"; then
    echo "FAIL spares_test: no plan from $grade"
    exit 1
fi

# ---- Layouts ----------------------------------------------------------------

if [ -n "${SPARES_DEF:-}" ]; then
    python3 tests/spares/make_defs.py "$work/plan.json" "$work" "$SPARES_DEF" || exit 1
    good="$SPARES_DEF"
else
    python3 tests/spares/make_defs.py "$work/plan.json" "$work" || exit 1
    good="$work/good.def"
fi

# ---- Checks -----------------------------------------------------------------

# Case, layout, exit code, and a line that the report must hold
while read -r name layout expected finding; do
    python3 scripts/check_spares.py "$layout" "$work/plan.json" > "$work/$name.log" 2>&1
    status=$?
    last=$(tail -1 "$work/$name.log")
    if [ "$status" -ne "$expected" ]; then
        echo "FAIL spares_test: $name exits $status, not $expected ($last)"
        failed=1
    elif [ "$finding" != "-" ] && ! grep -q "^FAIL $finding" "$work/$name.log"; then
        echo "FAIL spares_test: $name fails without '$finding' ($last)"
        failed=1
    else
        echo "$name: exit $status ($last)"
    fi
done <<EOF
good        $good                    0 -
no_cluster  $work/no_cluster.def     1 grid points without a full cluster
loose_input $work/loose_input.def    1 spare inputs off their own tie nets
EOF

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "PASS spares_test: the check passes the good layout and fails both broken ones"
