#!/bin/bash
# each planted bug must make the search unit test fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/search/planted}
status=0

plant() {
    local name=$1 file=$2 from=$3 to=$4
    local copy=$build/$name
    rm -rf "$copy"
    mkdir -p "$copy/rtl" "$copy/tests/unit"
    cp -r "$root/rtl/lane" "$root/rtl/cells" "$copy/rtl/"
    cp -r "$root/model" "$copy/"
    cp -r "$root/tests/unit/search" "$copy/tests/unit/"
    if ! grep -qF -- "$from" "$copy/$file"; then
        echo "planted: $name does not apply to $file"
        status=1
        return
    fi
    python3 - "$copy/$file" "$from" "$to" <<'PYTHON'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PYTHON
    if make -s -C "$copy/tests/unit/search" BUILD="$copy/build" CELLS=board RANGE=R1 run > "$copy/test.log" 2>&1; then
        echo "planted: $name was not caught"
        status=1
    else
        echo "planted: $name caught ($(grep -m1 'FAIL' "$copy/test.log"))"
    fi
}

plant frame_tie rtl/lane/paff_search_cost.sv \
    "frame_first || cost_5[block] < best_cost[block]" "frame_first || cost_5[block] <= best_cost[block]"
plant field_top_clamp rtl/lane/paff_window.sv "top_4[k % 2]" "top_4[0]"
plant field_bottom_clamp rtl/lane/paff_window.sv "bottom_4[k % 2]" "bottom_4[1]"
plant loader_gate rtl/lane/paff_reference_loader.sv \
    "read_regions >= gate_regions" "read_regions + 8'd8 >= gate_regions"
plant bottom_predictor rtl/lane/paff_search_cost.sv \
    "field_x = tag_step[0] ? predictor_x[B]" "field_x = tag_step[0] ? predictor_x[T]"
exit $status
