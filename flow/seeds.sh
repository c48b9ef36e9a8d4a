#!/bin/bash
set -uo pipefail

build=$1
status=0
for seed in 1 2 3 4; do
    flow/pnr.sh "$build" "$seed" > "$build/pnr-seed$seed.out" 2>&1 &
done
for job in $(jobs -p); do
    wait "$job" || status=1
done
for seed in 1 2 3 4; do
    echo "seed $seed"
    tail -n 20 "$build/pnr-seed$seed.out"
done
exit $status
