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

grep -E "Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW):" "$out/nextpnr.log" | tail -5
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -1
