#!/bin/bash
set -euo pipefail

out=$1
unit=$2
mkdir -p "$out/$unit"

# unit top, file list and out-of-context target (a third above the clock)
case $unit in
    search)  top=paff_search;  list=rtl/lane/lane.f; freq=67 ;;
    lane)    top=paff_lane;    list=rtl/lane/lane.f; freq=67 ;;
    memory)  top=paff_memory;  list=rtl/mem/mem.f;   freq=167 ;;
    host)    top=paff_host;    list=rtl/host/host.f; freq=67 ;;
    port)    top=paff_video_port; list=rtl/port/port.f; freq=99 ;;
    *) echo "ooc: unknown unit $unit"; exit 1 ;;
esac

printf -- '-f rtl/cells/board.f\n-f %s\n' "$list" > "$out/$unit/files.f"
BUILD=$out OUTPUT=$out/$unit/$top.json TOP=$top FILELIST=$out/$unit/files.f \
    yosys -q -l "$out/$unit/yosys.log" -c flow/synth.tcl

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --freq "$freq" --json "$out/$unit/$top.json" \
    --report "$out/$unit/report.json" --log "$out/$unit/nextpnr.log" --timing-allow-fail
python3 flow/timing.py "$out/$unit/report.json" "$out/$unit/nextpnr.log" | tee "$out/$unit/timing.txt"
