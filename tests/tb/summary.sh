#!/bin/bash
# prints each case's result and the closing count; fails on any failed,
# missing or unreadable result that is not a listed miss, and on a listed
# miss that passes, so the list follows the design
set -u
results=$1
misses=${2:-$(dirname "$0")/known_misses.txt}
passed=0
failed=0
unlisted=0
fixed=0
listed() {
    [ -f "$misses" ] && grep -qE "^$1( |$)" "$misses"
}
for file in "$results"/*.txt; do
    [ -e "$file" ] || continue
    name=$(basename "$file" .txt)
    line=$(grep -E '^case [^ ]+: ' "$file" | tail -1)
    if [[ $line == *": passed"* ]]; then
        passed=$((passed + 1))
        echo "$line"
        if listed "$name"; then
            fixed=$((fixed + 1))
            echo "  $name passes but is listed as a miss in $misses"
        fi
    else
        failed=$((failed + 1))
        [ -n "$line" ] || line="case $name: failed (no result line, crashed or timed out)"
        if listed "$name"; then
            echo "$line (listed miss)"
        else
            unlisted=$((unlisted + 1))
            echo "$line"
        fi
        grep -E '^  ' "$file" | head -8
    fi
done
echo "$passed passed, $failed failed"
echo "listed misses: $((failed - unlisted)), unlisted failures: $unlisted, listed but passing: $fixed"
[ "$unlisted" -eq 0 ] && [ "$fixed" -eq 0 ] && [ "$passed" -gt 0 ]
