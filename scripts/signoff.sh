#!/usr/bin/env bash
# Builds every result from the committed files, then runs the sign-off command and the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
passed=0
failed=0
started=$(date +%s)
FINAL=build/flow/8_final.odb

step() {
    local name=$1
    shift
    local begin=$(date +%s)
    echo "=== $name"
    if "$@" > "build/signoff_logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - begin )) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($(( $(date +%s) - begin )) s)"
    fi
    tail -n 12 "build/signoff_logs/$name.log"
}

# BUILD
step build make final gds views pictures

# SIGN-OFF
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
step signoff signoff run signoff/he_acq.toml -j 8 ${SIGNOFF_ARGS:-} --out build/signoff/he_acq

# OWN CHECKS
step floorplan make check-floorplan ODB=$FINAL
step slice make check-slice ODB=$FINAL
step utilization make check-util ODB=$FINAL
step slvt make check-slvt ODB=$FINAL
step skew make check-skew ODB=$FINAL
step reset make check-reset
step scan make scan-sim
step scan-broken make scan-sim-broken
step selftest make check-selftest

echo "sign-off time $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
