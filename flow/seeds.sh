#!/bin/bash
set -uo pipefail

# the first seed is the committed one; it and at least one other must meet every clock
build=$1
shift
seeds=${*:-1 2 3 4}
export PNR_LIMIT=${PNR_LIMIT:-90}
mkdir -p "$build/pnr"
declare -A job
for seed in $seeds; do
    rm -f "$build/pnr/seed$seed/result.txt"
    flow/pnr.sh "$build" "$seed" > "$build/pnr/seed$seed.out" 2>&1 &
    job[$seed]=$!
done

committed=""
met=0
for seed in $seeds; do
    if wait "${job[$seed]}"; then
        verdict=met
        [ -n "$committed" ] && met=$((met + 1))
    else
        verdict="NOT MET"
    fi
    [ -z "$committed" ] && committed=$verdict
    echo "seed $seed: $verdict"
    tail -n 40 "$build/pnr/seed$seed.out" | sed 's/^/    /'
done

# one line a seed, from the record that pnr.sh leaves
echo "seeds: each seed limited to $PNR_LIMIT min of nextpnr"
for seed in $seeds; do
    result=$build/pnr/seed$seed/result.txt
    if [ -s "$result" ]; then
        echo "seeds: $(cat "$result")"
    else
        echo "seeds: seed $seed NOT MET, it left no result (see $build/pnr/seed$seed.out)"
    fi
done

if [ "$committed" != met ] || [ "$met" -lt 1 ]; then
    echo "seeds: the committed seed is $committed and $met other seeds met every check"
    exit 1
fi
echo "seeds: the committed seed and $met other seeds met every check"
