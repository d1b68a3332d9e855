#!/usr/bin/env bash
# ============================================================================
# run_check.sh : one own check, its log and its verdict
# ============================================================================

set -uo pipefail
key=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -v -e '^\[INFO' -e 'STA-1212' -e 'Creating black box' "$log"

# A crash, a tool error or a missing verdict fails the check
if [[ $status -eq 0 ]] && grep -q "^PASS $key" "$log" && ! grep -q "^FAIL $key" "$log"; then
    exit 0
fi
if ! grep -q "^FAIL $key" "$log"; then
    cause=$(grep -m 1 -E '^(Error|\[ERROR)' "$log" || tail -n 1 "$log")
    echo "FAIL $key: stopped without a verdict (exit $status): $cause"
fi
exit 1
