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

# device testbench
make -C "$root/tests/tb" BUILD="$build/tb" CASES="$cases" JOBS="$jobs" BUILD_JOBS="$jobs" device
tb=$build/tb/device/tb
if [ ! -x "$tb" ]; then
    echo "full-length runs: failed, the design did not build (see $build/tb/device/build.log)"
    exit 1
fi

# the ring case runs longest, so it goes first
names=$(echo full_ring; "$tb" --list | grep '^full_' | grep -vx full_ring)
results=$build/results
rm -rf "$results" && mkdir -p "$results"
echo "$names" | xargs -P "$jobs" -I{} sh -c \
    "timeout $timeout '$tb' --case {} --cases '$cases' > '$results/{}.txt' 2>&1; true"

# figures, then the verdict against the known misses
for file in "$results"/*.txt; do
    grep -E '^case |^  (lane|bus|ring)' "$file"
done
"$root/tests/tb/summary.sh" "$results"
