#!/bin/bash
# prints each case's result and the closing count; fails on any failed,
# missing or unreadable result
set -u
results=$1
passed=0
failed=0
for file in "$results"/*.txt; do
    [ -e "$file" ] || continue
    line=$(grep -E '^case [^ ]+: ' "$file" | tail -1)
    if [[ $line == *": passed"* ]]; then
        passed=$((passed + 1))
        echo "$line"
    else
        failed=$((failed + 1))
        [ -n "$line" ] || line="case $(basename "$file" .txt): failed (no result line, crashed or timed out)"
        echo "$line"
        grep -E '^  ' "$file" | head -8
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
