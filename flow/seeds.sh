#!/bin/bash
set -uo pipefail

# the first seed is the committed one; it and at least one other must meet every check, or with
# ALL_SEEDS_MUST_MEET=1 every seed listed
build=$1
shift
seeds=${*:-1 2 3 4}
all=${ALL_SEEDS_MUST_MEET:-0}
if [ "$all" != 0 ] && [ "$all" != 1 ]; then
    echo "seeds: ALL_SEEDS_MUST_MEET must be 0 or 1, not '$all'"
    exit 1
fi
export PNR_LIMIT=${PNR_LIMIT:-90}
jobs=${SEED_JOBS:-$(echo $seeds | wc -w)}
if ! [[ $jobs =~ ^[1-9][0-9]*$ ]]; then
    echo "seeds: SEED_JOBS must be a whole number, not '$jobs'"
    exit 1
fi
mkdir -p "$build/pnr"

# at most SEED_JOBS seeds at a time, each nextpnr on one core
running=0
for seed in $seeds; do
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    rm -f "$build/pnr/seed$seed/result.txt"
    flow/pnr.sh "$build" "$seed" > "$build/pnr/seed$seed.out" 2>&1 &
    running=$((running + 1))
done
wait

# the verdict of each seed is the record that pnr.sh leaves
committed=""
met=0
missed=0
for seed in $seeds; do
    if grep -qx "seed $seed met every check, .*" "$build/pnr/seed$seed/result.txt" 2>/dev/null; then
        verdict=met
        [ -n "$committed" ] && met=$((met + 1))
    else
        verdict="NOT MET"
        [ -n "$committed" ] && missed=$((missed + 1))
    fi
    [ -z "$committed" ] && committed=$verdict
    echo "seed $seed: $verdict"
    tail -n 40 "$build/pnr/seed$seed.out" | sed 's/^/    /'
done

echo "seeds: each seed limited to $PNR_LIMIT min of nextpnr, $jobs at a time"
for seed in $seeds; do
    result=$build/pnr/seed$seed/result.txt
    if [ -s "$result" ]; then
        echo "seeds: $(cat "$result")"
    else
        echo "seeds: seed $seed NOT MET, it left no result (see $build/pnr/seed$seed.out)"
    fi
done

if [ "$committed" != met ] || [ "$met" -lt 1 ] || { [ "$all" = 1 ] && [ "$missed" -gt 0 ]; }; then
    echo "seeds: the committed seed is $committed, $met other seeds met every check and $missed did not" \
        "($([ "$all" = 1 ] && echo "every seed must meet" || echo "the committed seed and one other must meet"))"
    exit 1
fi
echo "seeds: the committed seed and $met other seeds met every check" \
    "($([ "$all" = 1 ] && echo "every seed must meet" || echo "the committed seed and one other must meet"))"
