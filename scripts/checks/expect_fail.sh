#!/usr/bin/env bash
set -uo pipefail
name=$1
finding=$2
log=$3
shift 3

# The check must fail, and for the planted fault rather than for a missing file or a crash.
output=$(scripts/checks/run_check.sh "$name" "$log" "$@")
status=$?
echo "$output" | sed 's/^/    /'
if [ "$status" -eq 0 ]; then
    echo "FAIL selftest $name: passed on a bad input"
    exit 1
fi
if ! grep -qF -- "$finding" "$log"; then
    echo "FAIL selftest $name: failed, but without the finding '$finding'"
    exit 1
fi
echo "PASS selftest $name: failed on the bad input with '$finding'"
