#!/bin/bash
set -euo pipefail

out=$1
unit=$2
mkdir -p "$out/$unit"

# the memory subsystem has its own script with register stand-ins for its I/O cells
if [ "$unit" = memory ]; then
    exec tests/unit/mem/ooc.sh "$out/$unit"
fi

# unit top, file list and out-of-context target (a third above the clock)
defines=""
prepack=""
case $unit in
    search)  top=paff_search;     list=rtl/lane/lane.f; freq=67 ;;
    lane)    top=paff_lane;       list=rtl/lane/lane.f; freq=67 ;;
    port)    top=paff_video_port; list=""; freq=99
             defines="-D CELLS_FABRIC_IO"; prepack="--pre-pack constraints/ooc_port_clocks.py" ;;
    *) echo "ooc: no out-of-context recipe for $unit (the host link's is in runs/ooc-host.md)"; exit 1 ;;
esac

if [ "$unit" = port ]; then
    printf -- '-f rtl/cells/board.f\nrtl/port/paff_video_port.sv\n' > "$out/$unit/files.f"
else
    printf -- '-f rtl/cells/board.f\n-f %s\n' "$list" > "$out/$unit/files.f"
fi
BUILD=$out OUTPUT=$out/$unit/$top.json TOP=$top FILELIST=$out/$unit/files.f DEFINES="$defines" \
    yosys -q -l "$out/$unit/yosys.log" -c flow/synth.tcl

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed "${SEED:-1}" \
    --freq "$freq" $prepack --json "$out/$unit/$top.json" \
    --report "$out/$unit/report.json" --log "$out/$unit/nextpnr.log" --timing-allow-fail
python3 flow/timing.py "$out/$unit/report.json" "$out/$unit/nextpnr.log" | tee "$out/$unit/timing.txt"
