#!/usr/bin/env bash
# =============================================================================
# signoff_releases.sh
# Whole sign-off of several releases side by side
# =============================================================================
# Usage: signoff_releases.sh JOBS CONFIG...
# Each configuration's run gets JOBS parallel checks and writes its own
# folder under build/signoff and its log beside it. The script waits for
# every run and fails if any run does not end in SIGNOFF PASS.

set -u
cd "$(dirname "$0")/.."

jobs=$1
shift
[ "$#" -gt 0 ] || { echo "signoff_releases: no configuration"; exit 1; }
mkdir -p build/signoff

declare -A started
for config in "$@"; do
    [ -f "$config" ] || { echo "signoff_releases: no configuration $config"; exit 1; }
    name=$(basename "$config" .toml)
    rm -f "build/signoff/$name.status"
    ( signoff run "$config" -j "$jobs" > "build/signoff/$name.log" 2>&1
      echo $? > "build/signoff/$name.status" ) &
    started[$name]=$(date +%s)
    echo "signoff_releases: $name started with $jobs jobs"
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
