#!/usr/bin/env python3
# =============================================================================
# check_release_hashes.py
# Built files of releases 1.0 to 1.7 against the hash table
# =============================================================================
"""Compares the synthesized netlist, final DEF and final GDS of releases 1.0
to 1.7 under --root with the table that scripts/release_hashes.py wrote, one
line a file, and ends with a summary line. Exits 1 when a file differs from
its row or is missing, when a file has no row, or when a table line does not
parse, and 2 when the table cannot be read.
"""

import argparse
import os
import re
import sys

from release_hashes import COLUMNS, RUN, release_files, sha256_of


def read_table(path, known):
    """Rows by path, and the faults of lines that do not parse."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"release_hashes: FAIL {error}")
        sys.exit(2)

    rows = {}
    faults = []
    header_seen = False
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != COLUMNS:
                faults.append(f"table line {number} is not the column header: {line[:80]!r}")
            header_seen = True
            continue
        if len(fields) != len(COLUMNS):
            faults.append(f"table line {number} has {len(fields)} fields, not {len(COLUMNS)}: {line[:80]!r}")
            continue
        release, kind, file_path, size, digest = fields
        if known.get(file_path) != (release, kind):
            faults.append(f"table line {number} names no built file of a release: {line[:80]!r}")
        elif not size.isdigit() or not re.fullmatch(r"[0-9a-f]{64}", digest):
            faults.append(f"table line {number} has no size or SHA-256: {line[:80]!r}")
        elif file_path in rows:
            faults.append(f"table line {number} repeats {file_path}")
        else:
            rows[file_path] = (int(size), digest)
    if not header_seen:
        faults.append("table has no column header")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.split(".")[0])
    parser.add_argument("--table", default="runs/release_hashes.tsv")
    parser.add_argument("--root", default=".")
    parser.add_argument("--only", action="append", default=[], metavar="PATH",
                        help="check this file alone (repeatable), its path as in the table")
    args = parser.parse_args()

    known = {path: (release, kind) for release, kind, path in release_files()}
    for path in args.only:
        if path not in known:
            print(f"release_hashes: FAIL {path} is no built file of releases 1.0 to 1.7")
            sys.exit(2)
    rows, faults = read_table(args.table, known)
    for fault in faults:
        print(f"FAIL  {fault}")

    # ---- Files --------------------------------------------------------------

    checked = 0
    failed = 0
    for release, kind, path in release_files():
        if args.only and path not in args.only:
            continue
        checked += 1
        full_path = os.path.join(args.root, path)
        if not os.path.isfile(full_path):
            print(f"FAIL  {release}  {kind:<7}  {path}  missing")
            failed += 1
            continue
        size = os.path.getsize(full_path)
        digest = sha256_of(full_path)
        if path not in rows:
            print(f"FAIL  {release}  {kind:<7}  {path}  sha256 {digest}, no table row")
            failed += 1
        elif rows[path] != (size, digest):
            print(f"FAIL  {release}  {kind:<7}  {path}  sha256 {digest}, {size} bytes, "
                  f"table {rows[path][1]}, {rows[path][0]} bytes")
            failed += 1
        else:
            print(f"PASS  {release}  {kind:<7}  {path}  sha256 {digest}")

    if failed or faults or not checked:
        print(f"release_hashes: FAIL {failed} of {checked} files differ from {args.table} "
              f"or lack a row, {len(faults)} table lines do not parse")
        sys.exit(1)
    print(f"release_hashes: PASS {checked} of {checked} files equal {args.table} (the layouts of runs {RUN})")


if __name__ == "__main__":
    main()
