#!/bin/bash
set -euo pipefail

build=$1
seed=$2
shift 2
out=$build/pnr/seed$seed
mkdir -p "$out"

start=$(date +%s)
export IO_DELAYS=$out/io_delays.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "${NETLIST:-$build/synth/paff_top.trimmed.json}" --lpf constraints/paff.lpf \
    --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --textcfg "$out/paff_top.config" \
    --log "$out/nextpnr.log" ${PLACER:---placer static} --pre-place "${PREPLACE:-flow/floorplan.py}" \
    --post-route flow/io_delays.py "$@"
echo "pnr: seed $seed took $(( $(date +%s) - start )) s" | tee "$out/time.txt"

# every check runs, and any that fails fails the seed
status=0
python3 flow/timing.py "$out/report.json" "$out/nextpnr.log" | tee "$out/timing.txt" || status=1
python3 tools/crossings.py --netlist "$out/routed.json" --report "$out/report.json" | tee "$out/crossings.txt" || status=1
python3 tools/io_budget.py "$out/io_delays.json" | tee "$out/io_budget.txt" || status=1
python3 tools/placement_png.py "$out/routed.json" "$out/placement.png" || status=1
exit $status
