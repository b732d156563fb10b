#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
started=$(date +%s)

step() {
    local name=$1
    shift
    local begin=$(date +%s)
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - begin )) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($(( $(date +%s) - begin )) s)"
    fi
    tail -n 15 "build/ci/$name.log"
}

# FUNCTION
step model python3 -m pytest model/tests -q
step cases python3 tests/cases/gen_cases.py --check
step function signoff run signoff/he_acq.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function

# FLOW THROUGH GLOBAL PLACEMENT
step place make build/flow/3_place.odb
step early signoff run signoff/he_acq.toml --early build/flow/3_place.odb -j 8 --out build/ci/early
step floorplan make check-floorplan
step slice make check-slice

# OWN CHECKS
# The placed database stands in for the final one here; make signoff runs them on the routed design.
step reset python3 scripts/checks/reset_sim.py --work build/ci/reset_sim
step slvt make check-slvt ODB=build/flow/3_place.odb CHECK_DIR=build/ci/checks
step selftest make check-selftest CHECK_DIR=build/ci/checks

echo "CI time $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
