#!/bin/bash
# Each planted fault must make tb_host fail; a mutant that passes, or a fault
# whose text is no longer found, fails this script.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/host/mutants}
cd "$root"

faults=(
    "paff_framer.sv|aborting ? ~crc[7:0] : crc[7:0]|crc[7:0]"
    "paff_receiver.sv|parse_pointer <= start_pointer + 5'd1;|parse_pointer <= start_pointer + 5'd3;"
    "paff_fifo_phy.sv|assign byte_read      = !rxf_n_q \&\& !rd_n_edge \&\& !oe_n_edge;|assign byte_read      = !rxf_n_q \&\& !rd_n_pin \&\& !oe_n_pin;"
    "paff_register_master.sv|cycle_count == 13'(CLAIM_LIMIT - 1)|cycle_count == 13'(CLAIM_LIMIT + 4)"
    "paff_trace.sv|after_count        <= 13'(DEPTH - 1) - keep_before;|after_count        <= 13'(DEPTH) - keep_before;"
)

caught=0
for index in "${!faults[@]}"; do
    IFS='|' read -r file original planted <<< "${faults[$index]}"
    work=$out/fault$index
    rm -rf "$work"
    mkdir -p "$work/rtl"
    cp rtl/host/*.sv "$work/rtl/"
    python3 - "$work/rtl/$file" "$original" "$planted" <<'PY'
import sys
path, original, planted = sys.argv[1], sys.argv[2].replace("\\&", "&"), sys.argv[3].replace("\\&", "&")
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"mutants: '{original}' not found once in {path}")
open(path, "w").write(text.replace(original, planted))
PY
    sed "s|rtl/host/|$work/rtl/|" rtl/host/host.f > "$work/host.f"
    MAKEFLAGS= verilator --binary --timing -j 3 -Wno-fatal -Wno-TIMESCALEMOD --top-module tb_host \
        -Mdir "$work/obj" -o Vtb_host -f rtl/cells/board.f -f "$work/host.f" \
        tests/unit/host/tb_host.sv > "$work/build.log" 2>&1
    if "$work/obj/Vtb_host" +stall > "$work/run.log" 2>&1 && grep -q "tb_host: PASS" "$work/run.log"; then
        echo "mutants: fault $index in $file not caught"
    else
        echo "mutants: fault $index in $file caught: $(grep -m1 FAIL "$work/run.log" || tail -1 "$work/run.log")"
        caught=$((caught + 1))
    fi
done

if [ "$caught" -ne "${#faults[@]}" ]; then
    echo "mutants: $caught of ${#faults[@]} caught"
    exit 1
fi
echo "mutants: all ${#faults[@]} caught"
