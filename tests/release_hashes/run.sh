#!/usr/bin/env bash
# =============================================================================
# run.sh
# Release hash check on a copied and a changed file
# =============================================================================
# Run from the repository root once release 1.0's netlist is built. The file
# and the table are copied into the work folder, and each bad input is made
# from those copies.

set -u

work="${RELEASE_HASHES_WORK:-build/checks/release_hashes}"
table=runs/release_hashes.tsv
file=build/kokkola_klt/synth/kokkola_klt.v
failed=0

for input in "$table" "$file"; do
    if [ ! -r "$input" ]; then
        echo "FAIL release_hashes_test: $input cannot be read"
        exit 1
    fi
done

# ---- Copies -------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work/tree/$(dirname "$file")" "$work/tree/runs"
cp "$file" "$work/tree/$file"
cp "$table" "$work/tree/runs/release_hashes.tsv"
grep -v -F "$file" "$table" > "$work/no_row.tsv"
{ cat "$table"; echo "1.0 netlist $file 1 0"; } > "$work/bad_line.tsv"

# One byte in the middle of the copy, inverted
flip() {
    python3 - "$1" <<'PYTHON'
import os, sys
with open(sys.argv[1], "r+b") as stream:
    stream.seek(os.path.getsize(sys.argv[1]) // 2)
    byte = stream.read(1)
    stream.seek(-1, 1)
    stream.write(bytes([byte[0] ^ 0xff]))
PYTHON
}

# ---- Cases ----------------------------------------------------------------------

# Name, table, exit code, and a line that the output must hold
run_case() {
    name=$1 case_table=$2 expected=$3 finding=$4
    python3 scripts/check_release_hashes.py --root "$work/tree" --table "$case_table" --only "$file" \
        > "$work/$name.log" 2>&1
    status=$?
    last=$(tail -1 "$work/$name.log")
    if [ "$status" -ne "$expected" ]; then
        echo "FAIL release_hashes_test: $name exits $status, not $expected ($last)"
        failed=1
    elif ! grep -q -e "$finding" "$work/$name.log"; then
        echo "FAIL release_hashes_test: $name does not print '$finding' ($last)"
        failed=1
    else
        echo "$name: exit $status ($(grep -m 1 -e "$finding" "$work/$name.log" | cut -c 1-120))"
    fi
}

run_case unchanged "$work/tree/runs/release_hashes.tsv" 0 "^PASS  1.0  netlist  $file "
run_case no_row    "$work/no_row.tsv"                   1 "^FAIL  1.0  netlist  $file .*no table row"
run_case bad_line  "$work/bad_line.tsv"                 1 "^FAIL  table line .* fields"

flip "$work/tree/$file"
run_case changed   "$work/tree/runs/release_hashes.tsv" 1 "^FAIL  1.0  netlist  $file  sha256 "

rm "$work/tree/$file"
run_case missing   "$work/tree/runs/release_hashes.tsv" 1 "^FAIL  1.0  netlist  $file  missing"

# ---- Generator ------------------------------------------------------------------

# A second tree of stand-in files, one for each row, so that the test needs
# no layout. Release 1.0's final DEF there is not R31's, and the generator
# must refuse the tree.
def_file=build/kokkola_klt/final/kokkola_klt.def
for path in $(grep -v '^#' "$table" | tail -n +2 | cut -f 3); do
    mkdir -p "$work/generator/$(dirname "$path")"
    echo "stand-in for $path" > "$work/generator/$path" || exit 1
done
python3 scripts/release_hashes.py --root "$work/generator" --out "$work/generator.tsv" > "$work/generator.log" 2>&1
status=$?
if [ "$status" -ne 1 ] || [ -e "$work/generator.tsv" ] || ! grep -q "^FAIL 1.0 def $def_file .*R31 logged a94373b5" "$work/generator.log"; then
    echo "FAIL release_hashes_test: the generator exits $status on a changed DEF ($(tail -1 "$work/generator.log"))"
    failed=1
else
    echo "generator_changed_def: exit $status ($(grep -m 1 "^FAIL" "$work/generator.log" | cut -c 1-120))"
fi

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "PASS release_hashes_test: the check passes the copied file and fails it changed, missing, without a row and beside a bad line, and the generator refuses a changed DEF"
