#!/usr/bin/env bash
# Usage: scripts/pending_misses.sh OUTPUT PENDING
# Reads the output of a failed own check. Exits 0 only if the check ran, failed on named items, and every failed
# item has a row of its own in the pending list (a key without a colon, which sign-off leaves to the project).
# Prints each such item as OPEN with the reason of its row.
set -u
output=$1
pending=$2

if grep -q 'could not run' "$output"; then
    echo "FAIL pending - - a check could not run, which no pending row covers, see $output"
    exit 1
fi
failed=$(grep -E '^FAIL ' "$output" | awk '{print $2}' | sort -u)
if [ -z "$failed" ]; then
    echo "FAIL pending - - the check failed without naming an item, see $output"
    exit 1
fi
status=0
for item in $failed; do
    row=$(grep -E "^${item}[[:space:]]" "$pending" 2>/dev/null | head -1)
    if [ -n "$row" ]; then
        echo "OPEN $item listed in $pending:${row#"$item"}"
    else
        echo "FAIL $item is not listed in $pending"
        status=1
    fi
done
exit $status
