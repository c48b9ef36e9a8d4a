#!/bin/sh
# usage: tests/full/run.sh [BUILD]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:-$root/build/full}" && cd "${1:-$root/build/full}" && pwd)
jobs=${JOBS:-6}
timeout=${FULL_TIMEOUT:-43200}

# full-size sequences
cases=$build/cases
python3 "$root/tools/seqgen.py" --out "$cases" \
    $(for kind in static vertical pan cut edges source; do echo --case "$root/tests/cases/${kind}_1920x1080.case"; done) ||
    exit 1

# device and silicon testbenches
make -C "$root/tests/tb" BUILD="$build/tb" CASES="$cases" JOBS="$jobs" BUILD_JOBS="$jobs" \
    device "$build/tb/silicon/tb"
tb=$build/tb/device/tb
silicon=$build/tb/silicon/tb
for binary in "$tb" "$silicon"; do
    if [ ! -x "$binary" ]; then
        echo "full-length runs: failed, $binary did not build (see its build.log)"
        exit 1
    fi
done

# the ring case runs longest, so it goes first
names=$(echo full_ring; "$tb" --list | grep '^full_' | grep -vx full_ring)
results=$build/results
rm -rf "$results" && mkdir -p "$results"
# the ring fill also runs on the silicon cells, about six times faster than the board column cell models
(timeout "$timeout" "$silicon" --case full_ring --cases "$cases" 2>&1 |
    sed "s/^case full_ring:/case silicon_full_ring:/" > "$results/silicon_full_ring.txt") &
echo "$names" | xargs -P "$jobs" -I{} sh -c \
    "timeout $timeout '$tb' --case {} --cases '$cases' > '$results/{}.txt' 2>&1; true"
wait

# figures, then the verdict against the known misses
for file in "$results"/*.txt; do
    grep -E '^case |^  (lane|bus|ring)' "$file"
done
"$root/tests/tb/summary.sh" "$results"
