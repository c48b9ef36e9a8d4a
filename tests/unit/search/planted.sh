#!/bin/bash
# each planted bug must make the search unit test fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/search/planted}
status=0

# a bug must be caught in each range given, both when none is given
plant() {
    local name=$1 file=$2 from=$3 to=$4
    shift 4
    local ranges=${*:-R1 R2}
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
    for range in $ranges; do
        local log=$copy/test-$range.log
        if make -s -C "$copy/tests/unit/search" BUILD="$copy/build" CELLS=board RANGE=$range run > "$log" 2>&1; then
            echo "planted: $name was not caught in $range"
            status=1
        elif ! grep -q '^tb_search: FAIL' "$log"; then
            # a copy that does not build or crashes is no catch
            echo "planted: $name stopped $range without a test verdict, see $log"
            status=1
        else
            echo "planted: $name caught in $range by $(grep '^search unit:' "$log" | tail -1 | cut -d ' ' -f 5-)" \
                "($(grep -m1 '^tb_search: FAIL' "$log"))"
        fi
    done
}

plant frame_tie rtl/lane/paff_search_cost.sv \
    "frame_first || cost_5[block] < best_cost[block]" "frame_first || cost_5[block] <= best_cost[block]"
plant field_top_clamp rtl/lane/paff_window.sv "top_4[k % 2]" "top_4[0]"
plant field_bottom_clamp rtl/lane/paff_window.sv "bottom_4[k % 2]" "bottom_4[1]"
plant loader_gate rtl/lane/paff_reference_loader.sv \
    "read_regions >= gate_regions" "read_regions + 8'd8 >= gate_regions"
plant bottom_predictor rtl/lane/paff_search_cost.sv \
    "field_x = tag_step[0] ? predictor_x[B]" "field_x = tag_step[0] ? predictor_x[T]"
plant distance_width rtl/lane/paff_search_cost.sv \
    "distance_2[unit] <= {1'b0, horizontal_1[unit]} + {1'b0, vertical_1[unit]};" \
    "distance_2[unit] <= {1'b0, horizontal_1[unit] + vertical_1[unit]};"

# R1's largest vector cost (8,160) fits 13 bits, so only R2 can tell this one
plant vector_cost_width rtl/lane/paff_search_cost.sv \
    "vector_cost_4[unit] <= {2'b00, low_3[unit]} + {high_3[unit], 4'b0000};" \
    "vector_cost_4[unit] <= {1'b0, 13'({2'b00, low_3[unit]} + {high_3[unit], 4'b0000})};" R2
exit $status
