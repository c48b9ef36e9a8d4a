#!/bin/bash
# each planted bug must make the lane or register test fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/lane/planted}
status=0

plant() {
    local name=$1 file=$2 from=$3 to=$4 test=$5
    local copy=$build/$name
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp -r "$root/rtl/lane" "$root/rtl/cells" "$copy/rtl/"
    cp -r "$root/model" "$copy/"
    mkdir -p "$copy/tests/unit"
    cp -r "$root/tests/unit/lane" "$copy/tests/unit/"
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
    if make -s -C "$copy/tests/unit/lane" BUILD="$copy/build" $test > "$copy/test.log" 2>&1; then
        echo "planted: $name was not caught"
        status=1
    elif ! grep -qE '^FAIL|differ: byte' "$copy/test.log"; then
        # a copy that does not build or crashes is no catch
        echo "planted: $name stopped without a test verdict, see $copy/test.log"
        status=1
    else
        echo "planted: $name caught ($(grep -m1 -E '^FAIL|differ: byte' "$copy/test.log"))"
    fi
}

plant filter_rounding rtl/lane/paff_filter.sv "20'sd32" "20'sd31" "run SEARCH=stub"
plant intra_dc rtl/lane/paff_intra.sv "12'd8) >> 4" "12'd7) >> 4" "run SEARCH=stub"
plant field_cost rtl/lane/paff_cost.sv "add_sat16(cost_t, cost_b)" "add_sat16(cost_t, cost_u)" "run SEARCH=stub"
plant lambda_reset rtl/lane/paff_channel_registers.sv "pending_lambda <= 8'd4" "pending_lambda <= 8'd5" registers
plant done_offset rtl/lane/paff_lane.sv "cycles - 32'(COST_RATIO)" "cycles - 32'd1" "run SEARCH=stub"
plant divider_alignment rtl/cells/silicon/cell_clock_divider.sv "count <= '0;" "count <= COUNT_WIDTH'(1);" "all SEARCH=stub"
exit $status
