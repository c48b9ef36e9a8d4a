#!/bin/bash
# out-of-context synthesis, placement and timing of one lane module
# usage: ooc.sh <top> <output directory> [search]
# with "standin" the search unit is replaced by a small stand-in
set -euo pipefail

top=$1
out=$2
search=${3:-}
root=$(cd "$(dirname "$0")/../../../.." && pwd)
mkdir -p "$out"

sed "s|^|$root/|" "$root/rtl/cells/board.f" > "$out/files.f"
if [ "$search" = standin ]; then
    grep -v "paff_search.sv\|paff_window.sv\|paff_matcher_tree.sv\|paff_search_cost.sv\|paff_reference_loader.sv" \
        "$root/rtl/lane/lane.f" | sed "s|^|$root/|" >> "$out/files.f"
    echo "$root/tests/unit/lane/ooc/paff_search_standin.sv" >> "$out/files.f"
else
    sed "s|^|$root/|" "$root/rtl/lane/lane.f" >> "$out/files.f"
fi

yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS -f $out/files.f --top $top; hierarchy -top $top; \
    synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/$top.stat stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 67 \
    --json "$out/$top.json" --report "$out/report.json" --log "$out/nextpnr.log" --timing-allow-fail \
    > "$out/nextpnr.out" 2>&1

# resources and the final clock figure, failing below 67 MHz or without a figure
grep -E "(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" "$out/nextpnr.log" | sed 's/Info: *//' | tee "$out/summary.txt"
fmax=$(grep -E "Max frequency for clock 'clk'" "$out/nextpnr.log" | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
if [ -z "$fmax" ]; then
    echo "ooc: $top has no clock figure in $out/nextpnr.log"
    exit 1
fi
echo "ooc: $top $fmax MHz" | tee -a "$out/summary.txt"
python3 -c "import sys; sys.exit(0 if float('$fmax') >= 67.0 else 1)" || { echo "ooc: $top below 67 MHz"; exit 1; }
