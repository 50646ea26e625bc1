#!/usr/bin/env bash
# =============================================================================
# signoff_releases.sh
# Whole sign-off of several releases side by side
# =============================================================================
# Usage: signoff_releases.sh JOBS RUNS CONFIG...
# At most RUNS configurations run at once, each with JOBS parallel checks,
# and the next starts when one ends. Each run writes its own folder under
# build/signoff and its log beside it. The script waits for every run and
# fails if any run does not end in SIGNOFF PASS.
#
# Memory bounds RUNS: a routing check's process holds about 6 GB, and each
# run has up to JOBS of them at once. On this 47 GB machine five runs of
# three checks each lost a routing process to the kernel's out-of-memory
# killer.

set -u
cd "$(dirname "$0")/.."

jobs=$1
runs=$2
shift 2
[ "$#" -gt 0 ] || { echo "signoff_releases: no configuration"; exit 1; }
[ "$runs" -ge 1 ] 2>/dev/null || { echo "signoff_releases: RUNS must be 1 or more, not '$runs'"; exit 1; }
mkdir -p build/signoff

for config in "$@"; do
    [ -f "$config" ] || { echo "signoff_releases: no configuration $config"; exit 1; }
    rm -f "build/signoff/$(basename "$config" .toml).status"
done

for config in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$runs" ]; do
        wait -n
    done
    name=$(basename "$config" .toml)
    ( start=$(date +%s)
      signoff run "$config" -j "$jobs" > "build/signoff/$name.log" 2>&1
      code=$?
      echo "$code" > "build/signoff/$name.status"
      echo "signoff_releases: $name ended after $(( $(date +%s) - start )) s" ) &
    echo "signoff_releases: $name started with $jobs jobs at $(date +%H:%M:%S)"
done
wait

status=0
for config in "$@"; do
    name=$(basename "$config" .toml)
    code=$(cat "build/signoff/$name.status" 2>/dev/null || echo none)
    verdict=$(grep -h "^SIGNOFF " "build/signoff/$name.log" | tail -1)
    echo "signoff_releases: $name exit $code: ${verdict:-no verdict}"
    case "$verdict" in
        "SIGNOFF PASS"*) [ "$code" = 0 ] || status=1 ;;
        *) status=1 ;;
    esac
done
exit $status
