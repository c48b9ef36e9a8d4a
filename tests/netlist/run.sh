#!/bin/sh
# smoke case of the top-level testbench on the synthesized netlist; an existing
# synthesis json can be given instead of synthesizing rtl/board.f again
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
out=$root/build/netlist
cases=${CASES:-$root/build/cases}
mkdir -p "$out"
for tool in yosys yosys-config verilator; do
    command -v $tool >/dev/null || { echo "FAIL netlist smoke: $tool not found"; exit 1; }
done
ls "$cases"/*/analyzed.txt >/dev/null 2>&1 || { echo "FAIL netlist smoke: no generated cases in $cases"; exit 1; }
start=$(date +%s)

# stand-ins of the primitives that the yosys library leaves without behavior
mkdir -p "$out/models"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module models_tb -Mdir "$out/models" \
    tests/netlist/models_tb.sv tests/netlist/ecp5_models.sv > "$out/models.log" 2>&1 \
    && "$out/models/Vmodels_tb" >> "$out/models.log" 2>&1
grep -q "^models_tb: PASS" "$out/models.log" || { echo "FAIL netlist smoke: primitive stand-ins (see $out/models.log)"; exit 1; }

# synthesis
json=${1:-$out/paff_top.json}
if [ $# -eq 0 ]; then
    BUILD=build OUTPUT=$json yosys -q -l "$out/yosys.log" -c flow/synth.tcl \
        || { echo "FAIL netlist smoke: synthesis failed (see $out/yosys.log)"; exit 1; }
fi
[ -s "$json" ] || { echo "FAIL netlist smoke: $json missing"; exit 1; }

# netlist
yosys -q -l "$out/write.log" -p "read_json $json; write_verilog -noattr $out/paff_top_netlist.v" \
    || { echo "FAIL netlist smoke: write_verilog failed (see $out/write.log)"; exit 1; }

# The cell library is preprocessed so that its includes resolve, and only the
# primitives without a stand-in in tests/netlist are kept. The library's
# TRELLIS_IO cannot be lowered by Verilator, and its DP16KD has no behavior.
library=$(yosys-config --datdir)/lattice
verilator -E -P -I"$library" "$library/cells_sim_ecp5.v" | awk '
    /^module / { name = $2; sub(/\(.*/, "", name)
                 keep = name == "LUT4" || name == "LUT2" || name == "CCU2C" || name == "TRELLIS_FF" \
                        || name == "TRELLIS_DPR16X4" }
    keep { print }
    /^endmodule/ { keep = 0 }' > "$out/cells_sim_ecp5.v"
[ "$(grep -c '^module' "$out/cells_sim_ecp5.v")" -eq 5 ] \
    || { echo "FAIL netlist smoke: cell library extraction incomplete"; exit 1; }

# smoke case
make -C tests/tb smoke BUILD="$out/tb" CASES="$cases" \
    NETLIST_FILES="$out/paff_top_netlist.v $out/cells_sim_ecp5.v $root/tests/netlist/ecp5_models.sv" \
    > "$out/smoke.log" 2>&1
status=$?
grep -E '^case |^  ' "$out/tb/netlist/result.txt" 2>/dev/null | head -20
tail -1 "$out/smoke.log"
echo "netlist smoke: $(($(date +%s) - start)) s"
if [ $status -ne 0 ]; then
    echo "FAIL netlist smoke (see $out/smoke.log)"
    exit 1
fi
echo "PASS netlist smoke"
