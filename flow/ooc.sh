#!/bin/bash
set -euo pipefail

out=$1
unit=$2
seed=${SEED:-1}
range=${RANGE:-R2}

# the memory subsystem has its own script with register stand-ins for its I/O cells
if [ "$unit" = memory ]; then
    mkdir -p "$out/$unit"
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

# the search unit and the lane take the range of the build
parameters=""
case $unit in
    search|lane)
        case $range in
            R1) parameters="-G RANGE_FRAME_Y=8 -G RANGE_FIELD_Y=4" ;;
            R2) parameters="-G RANGE_FRAME_Y=12 -G RANGE_FIELD_Y=6" ;;
            *) echo "ooc: RANGE must be R1 or R2, not '$range'"; exit 1 ;;
        esac
        dir=$out/$unit/$range
        ;;
    *) dir=$out/$unit ;;
esac
mkdir -p "$dir/seed$seed"

if [ "$unit" = port ]; then
    printf -- '-f rtl/cells/board.f\nrtl/port/paff_video_port.sv\n' > "$dir/files.f"
else
    printf -- '-f rtl/cells/board.f\n-f %s\n' "$list" > "$dir/files.f"
fi
python3 flow/stage.py --stamp "$dir/stamp" --inputs "@$dir/files.f" flow/synth.tcl -- \
    env BUILD="$out" OUTPUT="$dir/$top.json" TOP=$top FILELIST="$dir/files.f" DEFINES="$defines" PARAMETERS="$parameters" \
    yosys -q -l "$dir/yosys.log" -c flow/synth.tcl

run=$dir/seed$seed
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed "$seed" \
    --freq "$freq" $prepack --json "$dir/$top.json" \
    --report "$run/report.json" --log "$run/nextpnr.log" --timing-allow-fail
python3 flow/timing.py "$run/report.json" "$run/nextpnr.log" | tee "$run/timing.txt"
