#!/usr/bin/env bash
# runs every CI step, goes on after a failure, and ends with a count of passed and failed steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s)"
    fi
}

# sources, bench, coverage and mutants; the partition is tested where it stands in the top's bench
step top-sources signoff run signoff/pme_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
step part-sources signoff run signoff/pme_part.toml --only lock,design --out build/signoff/ci_part

# the release 1.4 sources (the patches of eco/ and eco/1.4/ on a copy) and their bench
step eco-sources make --no-print-directory eco-sources-1.4
step eco-bench signoff run signoff/pme_top_1.4.toml --only design,bench --out build/signoff/ci_top_1.4

# the partition flow through global placement and stitching, with its checks and its proof
step part-placed make --no-print-directory ci-check-part
step part-equivalence make --no-print-directory equiv-part

# floorplan and scan targets of both placed levels, then the early sign-off checks
step floorplans make --no-print-directory check-floorplan
step part-early make --no-print-directory early-part
step top-early make --no-print-directory early-top

if [ $failed -gt 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
