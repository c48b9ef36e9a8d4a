#!/bin/bash
set -euo pipefail

build=$1
seed=$2
shift 2
out=$build/pnr/seed$seed
mkdir -p "$out"
rm -f "$out/result.txt"

# the seed's verdict, on stdout and as its one-line record
result() {
    echo "pnr: $1"
    echo "$1" > "$out/result.txt"
}

# nextpnr runs under a time limit in minutes, because the static placer's strict
# legaliser and router1 can run on without progress
limit=${PNR_LIMIT:-90}
if ! [[ $limit =~ ^[1-9][0-9]*$ ]]; then
    result "seed $seed NOT MET, PNR_LIMIT must be a whole number of minutes, not '$limit'"
    exit 1
fi

start=$(date +%s)
export IO_DELAYS=$out/io_delays.json FLOORPLAN_REPORT=$out/floorplan.txt
rm -f "$FLOORPLAN_REPORT"
status=0
timeout --kill-after=60 "${limit}m" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "${NETLIST:-$build/synth/paff_top.trimmed.json}" --lpf constraints/paff.lpf \
    --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --textcfg "$out/paff_top.config" \
    --log "$out/nextpnr.log" ${PLACER:---placer static} --pre-place "${PREPLACE:-flow/floorplan.py}" \
    --post-route flow/io_delays.py "$@" || status=$?
elapsed=$(( $(date +%s) - start ))
echo "pnr: seed $seed took $elapsed s" | tee "$out/time.txt"

# a seed that nextpnr did not finish says where it stopped
if [ $status -ne 0 ]; then
    if [ $status -eq 124 ] || [ $status -eq 137 ]; then
        reason="stopped at the time limit of $limit min"
    else
        reason="nextpnr exited with status $status"
    fi
    IFS=$'\t' read -r stage progress < <(awk '
        BEGIN { stage = "packing"; progress = "none" }
        /^Info: Device utilisation/ { stage = "pre-place script" }
        /^Info: Running Static placer/ { stage = "placement" }
        /^Info: Running simulated annealing placer/ { stage = "placement refinement" }
        /^Info: Strict legalising/ { stage = "legalisation" }
        /^Info: HPWL after legalise/ { stage = "placement" }
        /^Info: Routing globals/ { stage = "routing" }
        /^Info: Routing complete/ { stage = "timing analysis" }
        /^Info: iter=|^Info: Strict legalising|at iteration #|^Info: +[0-9]+ \||^ERROR:/ { progress = $0; gsub(/  +/, " ", progress) }
        END { printf "%s\t%s\n", stage, progress }' "$out/nextpnr.log" 2>/dev/null || printf 'unknown\tno log\n')
    if [ "$stage" = "pre-place script" ] && [ -s "$FLOORPLAN_REPORT" ]; then
        progress=$(cat "$FLOORPLAN_REPORT")
    fi
    result "seed $seed NOT MET, $reason in $stage after $elapsed s, last progress: $progress"
    exit 1
fi

# every check runs, and any that fails fails the seed
failed=()
# the memory clock must keep 0.5 ns of slack, because its margin moved by about 2 ns between seeds of 2.0
python3 flow/timing.py --floor memory_clk=0.5 "$out/report.json" "$out/nextpnr.log" | tee "$out/timing.txt" \
    || failed+=(timing)
python3 tools/crossings.py --netlist "$out/routed.json" --report "$out/report.json" | tee "$out/crossings.txt" \
    || failed+=(crossings)
python3 tools/io_budget.py "$out/io_delays.json" | tee "$out/io_budget.txt" || failed+=(io_budget)
python3 tools/placement_png.py "$out/routed.json" "$out/placement.png" || failed+=(placement_png)
if [ ${#failed[@]} -ne 0 ]; then
    result "seed $seed NOT MET, routed in $elapsed s, failed ${failed[*]}"
    exit 1
fi
result "seed $seed met every check, routed in $elapsed s"
