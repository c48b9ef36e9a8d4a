#!/bin/sh
# synthesized board cell on the yosys primitive models against the silicon cell
set -eu
cd "$(dirname "$0")/../.."
out=${1:-build/cells/tests/sad_column_netlist}
mkdir -p "$out"
command -v yosys >/dev/null || { echo "FAIL sad_column_netlist: yosys not found"; exit 1; }
command -v yosys-config >/dev/null || { echo "FAIL sad_column_netlist: yosys-config not found"; exit 1; }
library=$(yosys-config --datdir)/ecp5
test -f "$library/cells_sim.v" || { echo "FAIL sad_column_netlist: $library/cells_sim.v missing"; exit 1; }

for width in 11 14; do
    yosys -q -l "$out/yosys-$width.log" -p "read_slang -D SYNTHESIS rtl/cells/board/ecp5_primitives.sv \
        rtl/cells/board/cell_sad_column.sv --top cell_sad_column -G WIDTH=$width; \
        synth_ecp5 -nowidelut -top cell_sad_column; rename cell_sad_column sad_column_netlist_$width; \
        write_verilog -noattr $out/sad_column_netlist_$width.v"
done

# the library includes its flip-flop models itself, so its own guard is set
iverilog -g2012 -DSAD_NETLIST -DNO_INCLUDES -I "$library" -o "$out/sad_column_netlist.vvp" \
    "$library/cells_sim.v" "$out/sad_column_netlist_11.v" "$out/sad_column_netlist_14.v" \
    rtl/cells/silicon/cell_sad_column.sv tests/cells/sad_column_tb.sv -s sad_column_tb
vvp -n "$out/sad_column_netlist.vvp" > "$out/sad_column_netlist.log" 2>&1 || true
if grep -q "^PASS sad_column_tb" "$out/sad_column_netlist.log"; then
    echo "PASS sad_column_netlist"
else
    echo "FAIL sad_column_netlist (see $out/sad_column_netlist.log)"
    exit 1
fi
