#!/usr/bin/env bash
set -uo pipefail
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?
grep -E "^(PASS |FAIL )?$name:" "$log"

# A check that stops without its own result line fails, whatever its exit status.
results=$(grep -cE "^(PASS|FAIL) $name:" "$log")
if [ "$status" -ne 0 ] && ! grep -qE "^FAIL $name:" "$log"; then
    echo "FAIL $name: stopped with exit $status before its result, see $log"
    grep -m 3 -E "ERROR|Error" "$log"
    exit 1
fi
if [ "$status" -eq 0 ] && [ "$results" -ne 1 ]; then
    echo "FAIL $name: $results result lines, see $log"
    exit 1
fi
exit "$status"
