#!/bin/sh
# cell, clock/reset and port testbenches on both cell variants (iverilog)
set -eu
cd "$(dirname "$0")/../.."
out=build/cells/tests
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "vvp not found"; exit 1; }
failed=0

run() {
    name=$1 variant=$2
    shift 2
    iverilog -g2012 "$@" -o "$out/${name}_$variant.vvp" -c "rtl/cells/$variant.f" \
        rtl/top/paff_clock_monitor.sv rtl/top/paff_clock_reset.sv rtl/port/paff_video_port.sv \
        "tests/cells/$name.sv" -s "$name"
    vvp -n "$out/${name}_$variant.vvp" > "$out/${name}_$variant.log" 2>&1 || true
    # a simulation check of the design reports through $error and does not stop the run
    if grep -q "^PASS $name" "$out/${name}_$variant.log" && ! grep -q "^ERROR: " "$out/${name}_$variant.log"; then
        echo "PASS $name $variant"
    else
        echo "FAIL $name $variant (see $out/${name}_$variant.log)"
        failed=1
    fi
}

run cells_tb silicon -DCELLS_SILICON
run cells_tb board
run clock_reset_tb silicon
run clock_reset_tb board
run port_tb silicon
run port_tb board
run sad_column_tb silicon
run sad_column_tb board
run bridge_inputs_tb board
run port_edge_tb silicon
run port_edge_tb board
# the clock monitor's comparison of its stop flag catches a flag decided one count early
sed 's/(LIMIT - 1)/(LIMIT - 2)/' rtl/top/paff_clock_monitor.sv > "$out/monitor_plant.sv"
if cmp -s rtl/top/paff_clock_monitor.sv "$out/monitor_plant.sv"; then
    echo "FAIL monitor plant (the pattern changed nothing)"
    failed=1
else
    iverilog -g2012 -o "$out/monitor_plant.vvp" -c rtl/cells/board.f "$out/monitor_plant.sv" \
        rtl/top/paff_clock_reset.sv rtl/port/paff_video_port.sv tests/cells/clock_reset_tb.sv -s clock_reset_tb
    vvp -n "$out/monitor_plant.vvp" > "$out/monitor_plant.log" 2>&1 || true
    if grep -q "^ERROR: .*clock monitor: the stop flag disagrees" "$out/monitor_plant.log"; then
        echo "PASS monitor plant caught"
    else
        echo "FAIL monitor plant not caught (see $out/monitor_plant.log)"
        failed=1
    fi
fi
# the bridge inputs on cells without the input delay take the early words one edge early
iverilog -g2012 -P bridge_inputs_tb.INPUT_DELAY_TAPS=0 -o "$out/bridge_inputs_plant.vvp" -c rtl/cells/board.f \
    tests/cells/bridge_inputs_tb.sv -s bridge_inputs_tb
vvp -n "$out/bridge_inputs_plant.vvp" > "$out/bridge_inputs_plant.log" 2>&1 || true
if grep -q "^bridge inputs: 200 words, [1-9][0-9]* taken one edge early" "$out/bridge_inputs_plant.log" \
        && grep -q "^FAIL bridge_inputs_tb" "$out/bridge_inputs_plant.log"; then
    echo "PASS bridge inputs plant caught"
else
    echo "FAIL bridge inputs plant not caught (see $out/bridge_inputs_plant.log)"
    failed=1
fi
# a port that takes the other edge's sample, and a board cell with its two samples swapped, each
# capture inside the changing window on the settings that match their receivers
plant_edge() {
    name=$1 source=$2 pattern=$3
    sed "$pattern" "$source" > "$out/port_edge_$name.sv"
    if cmp -s "$source" "$out/port_edge_$name.sv"; then
        echo "FAIL port edge $name plant (the pattern changed nothing)"
        failed=1
        return
    fi
    if [ "$source" = rtl/port/paff_video_port.sv ]; then
        files="-c rtl/cells/board.f $out/port_edge_$name.sv"
    else
        files="$(grep -v cell_io_in_ddr rtl/cells/board.f | tr '\n' ' ') $out/port_edge_$name.sv rtl/port/paff_video_port.sv"
    fi
    iverilog -g2012 -o "$out/port_edge_$name.vvp" $files tests/cells/port_edge_tb.sv -s port_edge_tb
    vvp -n "$out/port_edge_$name.vvp" > "$out/port_edge_$name.log" 2>&1 || true
    if grep -q "^port edge: falling-launch receiver, EDGE 0, [0-9]* samples, [1-9]" "$out/port_edge_$name.log" \
            && grep -q "^port edge: rising-launch receiver, EDGE 1, [0-9]* samples, [1-9]" "$out/port_edge_$name.log" \
            && grep -q "^FAIL port_edge_tb" "$out/port_edge_$name.log"; then
        echo "PASS port edge $name plant caught"
    else
        echo "FAIL port edge $name plant not caught (see $out/port_edge_$name.log)"
        failed=1
    fi
}
plant_edge inverted rtl/port/paff_video_port.sv 's/active_edge ? fall_pins : rise_pins/active_edge ? rise_pins : fall_pins/'
plant_edge swapped rtl/cells/board/cell_io_in_ddr.sv 's/(q_rise\[i\])/(q_fall_swapped[i])/; s/(q_fall\[i\])/(q_rise[i])/; s/q_fall_swapped/q_fall/'
sh tests/cells/sad_column_netlist.sh "$out/sad_column_netlist" || failed=1
exit $failed
