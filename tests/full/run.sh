#!/bin/sh
# usage: tests/full/run.sh [BUILD]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:-$root/build/full}" && cd "${1:-$root/build/full}" && pwd)
jobs=${JOBS:-6}
timeout=${FULL_TIMEOUT:-43200}

# full-size sequences
cases=$build/cases
kinds="static vertical pan cut edges source r2_diagonal r2_edges"
python3 "$root/tools/seqgen.py" --out "$cases" \
    $(for kind in $kinds; do echo --case "$root/tests/cases/${kind}_1920x1080.case"; done) || exit 1

# device and silicon testbenches, and the device on two threads for the ring case
make -C "$root/tests/tb" BUILD="$build/tb" CASES="$cases" JOBS="$jobs" BUILD_JOBS="$jobs" \
    device "$build/tb/silicon/tb"
make -C "$root/tests/tb" BUILD="$build/tb-threaded" THREADS="${RING_THREADS:-2}" BUILD_JOBS="$jobs" device
tb=$build/tb/device/tb
silicon=$build/tb/silicon/tb
threaded=$build/tb-threaded/device/tb
for binary in "$tb" "$silicon" "$threaded"; do
    if [ ! -x "$binary" ]; then
        echo "full-length runs: failed, $binary did not build (see its build.log)"
        exit 1
    fi
done

results=$build/results
rm -rf "$results" && mkdir -p "$results"

# The ring case runs longest, so it starts first and on its own threads. Two threads
# gave it 1.4 times the rate of one on the loaded machine and four no more than two.
(timeout "$timeout" "$threaded" --case full_ring --cases "$cases" > "$results/full_ring.txt" 2>&1) &
# the ring fill also runs on the silicon cells, about six times faster than the board column cell models
(timeout "$timeout" "$silicon" --case full_ring --cases "$cases" 2>&1 |
    sed "s/^case full_ring:/case silicon_full_ring:/" > "$results/silicon_full_ring.txt") &
# OTHERS_NICE lowers the priority of the sequence cases, which end hours before the ring case
# does, so that on a loaded machine the ring case keeps its cores.
names=$("$tb" --list | grep '^full_' | grep -vx full_ring)
echo "$names" | nice -n "${OTHERS_NICE:-0}" xargs -P "$jobs" -I{} sh -c \
    "timeout $timeout '$tb' --case {} --cases '$cases' > '$results/{}.txt' 2>&1; true"
wait

# figures, then the verdict against the known misses
for file in "$results"/*.txt; do
    grep -E '^case |^  (lane|bus|ring)' "$file"
done
"$root/tests/tb/summary.sh" "$results"
