#!/bin/bash
set -uo pipefail

out=${1:-build/checks}
mkdir -p "$out"
passed=0
failed=0

expect() {
    local want=$1 label=$2
    shift 2
    "$@" > "$out/$label.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        passed=$((passed + 1))
        echo "checks: $label gives $want as it must"
    else
        failed=$((failed + 1))
        echo "checks: $label should $want but exited $status"
        tail -n 5 "$out/$label.log"
    fi
}

says() {
    if ! grep -qF "$2" "$out/$1.log"; then
        failed=$((failed + 1))
        echo "checks: $1 did not say '$2'"
    fi
}

# crossing report on a synchronized and an unsynchronized capture
for capture in sync_stage0 plain_capture; do
    sed "s/CAPTURE/$capture/g" tests/cases/checks/crossing.sv > "$out/crossing_$capture.sv"
    yosys -q -p "read_slang $out/crossing_$capture.sv --top crossing; synth_ecp5 -nowidelut -top crossing -json $out/crossing_$capture.json"
done
expect pass crossings-synchronized python3 tools/crossings.py --netlist "$out/crossing_sync_stage0.json"
expect fail crossings-unsynchronized python3 tools/crossings.py --netlist "$out/crossing_plain_capture.json"
sed "s/CAPTURE <= source;/CAPTURE <= source ^ {second[0], 7'd0};/; s/CAPTURE/sync_stage0/g" tests/cases/checks/crossing.sv \
    > "$out/crossing_gated.sv"
yosys -q -p "read_slang $out/crossing_gated.sv --top crossing; synth_ecp5 -nowidelut -top crossing -json $out/crossing_gated.json"
expect fail crossings-logic-before-synchronizer python3 tools/crossings.py --netlist "$out/crossing_gated.json"

# pll lock into a library synchronizer, into a plain flop and into a synchronizer behind logic
for variant in synchronized plain gated; do
    defines=""
    [ $variant = plain ] && defines="-D LOCK_PLAIN"
    [ $variant = gated ] && defines="-D LOCK_GATED"
    yosys -q -p "read_slang -D SYNTHESIS $defines rtl/cells/board/ecp5_primitives.sv rtl/cells/board/cell_pll.sv \
        rtl/cells/common/cell_sync_bit.sv rtl/cells/common/cell_reset_sync.sv tests/cases/checks/pll_lock.sv --top pll_lock; \
        synth_ecp5 -nowidelut -top pll_lock -json $out/pll_lock_$variant.json"
done
expect pass pll-lock-synchronized python3 tools/crossings.py --netlist "$out/pll_lock_synchronized.json"
for variant in plain gated; do
    expect fail pll-lock-$variant python3 tools/crossings.py --netlist "$out/pll_lock_$variant.json"
    if ! grep -q "PLL status output outside a synchronizer" "$out/pll-lock-$variant.log"; then
        failed=$((failed + 1))
        echo "checks: pll-lock-$variant did not fail on the PLL lock"
    fi
done

# routed delays, and a clock that misses its target
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/crossing_sync_stage0.json" \
    --lpf tests/cases/checks/crossing.lpf --lpf-allow-unconstrained --placer static \
    --report "$out/crossing.report.json" --detailed-timing-report --write "$out/crossing.routed.json" \
    --log "$out/crossing.nextpnr.log" > /dev/null 2>&1
expect pass crossings-routed python3 tools/crossings.py --netlist "$out/crossing.routed.json" --report "$out/crossing.report.json"
expect pass timing-met python3 flow/timing.py "$out/crossing.report.json" "$out/crossing.nextpnr.log"
python3 - "$out/crossing.report.json" "$out/missed.report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for clock in report["fmax"].values():
    clock["constraint"] = clock["achieved"] * 1.5
json.dump(report, open(sys.argv[2], "w"))
PY
expect fail timing-missed python3 flow/timing.py "$out/missed.report.json" "$out/crossing.nextpnr.log"
echo "{}" > "$out/empty.report.json"
expect fail timing-no-section python3 flow/timing.py "$out/empty.report.json" "$out/crossing.nextpnr.log"
grep -v "Slack histogram" "$out/crossing.nextpnr.log" > "$out/unrouted.nextpnr.log"
expect fail timing-no-routed-analysis python3 flow/timing.py "$out/crossing.report.json" "$out/unrouted.nextpnr.log"
python3 - "$out/crossing.report.json" "$out/skewed.report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for net in report["detailed_net_timings"]:
    for endpoint in net["endpoints"]:
        if "sync_stage0" in endpoint["cell"] and endpoint["cell"].endswith("_Q"):
            endpoint["delay"] = [endpoint["delay"][0], 14.0]
json.dump(report, open(sys.argv[2], "w"))
PY
expect fail crossings-over-skewed python3 tools/crossings.py --netlist "$out/crossing.routed.json" --report "$out/skewed.report.json"

# unread carry outputs cut, and a netlist without carry chains refused
yosys -q -p "read_slang tests/cases/checks/adder.sv --top adder; synth_ecp5 -nowidelut -top adder -json $out/adder.json"
expect pass carry-trim python3 flow/carry_trim.py "$out/adder.json" "$out/adder.trimmed.json"
for netlist in adder adder.trimmed; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only --json "$out/$netlist.json" \
        --log "$out/$netlist.pack.log" > /dev/null 2>&1
done
expect pass carry-trim-saves python3 - "$out/adder.pack.log" "$out/adder.trimmed.pack.log" <<'PY'
import re, sys
counts = [int(re.search(r"TRELLIS_COMB:\s+(\d+)/", open(name).read()).group(1)) for name in sys.argv[1:]]
print("TRELLIS_COMB before and after:", counts)
sys.exit(0 if counts[1] < counts[0] else 1)
PY
expect fail carry-trim-no-chain python3 flow/carry_trim.py "$out/crossing_sync_stage0.json" "$out/no_chain.json"

# routed I/O registers of the SDRAM, bridge and video pins: the address in the fabric once, a bridge
# input without its delay once, and figures spoiled in the routed delays
for variant in registered plain undelayed; do
    pins='cell_io_out #(.WIDTH(2)) address_pins (.clk(memory_clk), .d(address), .pad(sdram_a));'
    bridge_taps=127
    [ $variant = plain ] && pins='always_ff @(posedge memory_clk) sdram_a <= ~address;'
    [ $variant = undelayed ] && bridge_taps=0
    sed "s/ADDRESS_PINS/$pins/; s/BRIDGE_INPUT_TAPS/$bridge_taps/" tests/cases/checks/io_budget.sv > "$out/io_budget_$variant.sv"
    yosys -q -p "read_slang -D SYNTHESIS rtl/cells/board/ecp5_primitives.sv rtl/cells/board/cell_io_in.sv \
        rtl/cells/board/cell_io_in_ddr.sv rtl/cells/board/cell_io_out.sv rtl/cells/board/cell_io_clock_out.sv \
        rtl/cells/board/cell_io_bidir.sv $out/io_budget_$variant.sv --top io_budget;
        synth_ecp5 -nowidelut -top io_budget -json $out/io_budget_$variant.json"
    IO_DELAYS=$out/io_budget_$variant.delays.json nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json "$out/io_budget_$variant.json" --lpf tests/cases/checks/io_budget.lpf --placer static \
        --post-route flow/io_delays.py --log "$out/io_budget_$variant.nextpnr.log" > /dev/null 2>&1
done
io_budget() {
    python3 tools/io_budget.py "$1" --video-ports 1 --video-pins 4 --video-registered 3 --bridge-inputs 2 "${@:2}"
}
expect pass io-budget-registered io_budget "$out/io_budget_registered.delays.json"
says io-budget-registered "1 of 1 ports within the budget"
says io-budget-registered "3 pins in input DDR cells on video0_pclk, 1 without a load"
expect fail io-budget-fabric-register io_budget "$out/io_budget_plain.delays.json"
says io-budget-fabric-register "sdram_a[0] has no register in its I/O cell"
expect fail io-budget-undelayed-bridge-input io_budget "$out/io_budget_undelayed.delays.json"
says io-budget-undelayed-bridge-input "usb_rxf_n has an input delay of 0 taps, not 127"
plant_delays() {
    python3 - "$out/io_budget_registered.delays.json" "$out/io_budget_$1.json" "$2" <<'PY'
import json, sys
pins = json.load(open(sys.argv[1]))
exec(sys.argv[3])
json.dump(pins, open(sys.argv[2], "w"))
PY
}
plant_delays skewed_video 'pins["video0_de"]["arcs"]["CLK"]["pips"] += 2.6'
expect fail io-budget-skewed-video-clock io_budget "$out/io_budget_skewed_video.json"
says io-budget-skewed-video-clock "port 0 setup margin"
plant_delays late_bridge_pin 'pins["usb_rxf_n"]["arcs"]["PADDI"]["timer"] += 0.3'
expect fail io-budget-late-bridge-pin io_budget "$out/io_budget_late_bridge_pin.json"
says io-budget-late-bridge-pin "bridge input hold margin"
plant_delays delayed_video 'pins["video0_y[1]"]["delay_taps"] = 20'
expect fail io-budget-delayed-video-pin io_budget "$out/io_budget_delayed_video.json"
says io-budget-delayed-video-pin "video0_y[1] has an input delay of 20 taps, not 0"
plant_delays loaded_video 'pins["video0_c"]["loads"] = 1'
expect fail io-budget-video-pin-in-fabric io_budget "$out/io_budget_loaded_video.json"
says io-budget-video-pin-in-fabric "video0_c has no input DDR cell in its I/O cell"
plant_delays fabric_clock 'pins["usb_d"]["clock_driver"] = "TRELLIS_COMB"'
expect fail io-budget-bridge-clock-in-fabric io_budget "$out/io_budget_fabric_clock.json"
says io-budget-bridge-clock-in-fabric "usb_d is not clocked from usb_clkout through a global buffer"
expect fail io-budget-missing-port io_budget "$out/io_budget_registered.delays.json" --video-ports 2
says io-budget-missing-port "no video1_pclk pin"
# video pins at both edges: a pin in a plain input register, a DDR cell with one sample unused, a DDR
# cell on an inverted clock, cell timing that the hand-off cannot meet, and no cell timing
ddr_cell='cell_io_in_ddr #(.WIDTH(3)) video_pins (.clk(video0_pclk), .pad({video0_y, video0_de}), .q_rise(video_rise), .q_fall(video_fall));'
for variant in video_register video_one_sample; do
    if [ $variant = video_register ]; then
        pattern="s/$ddr_cell/cell_io_in #(.WIDTH(3)) video_pins (.clk(video0_pclk), .pad({video0_y, video0_de}), .q(video_rise)); assign video_fall = '0;/"
    else
        pattern="s/video_fabric <= video_rise ^ video_fall;/video_fabric <= video_rise;/"
    fi
    sed "$pattern; s/ADDRESS_PINS/cell_io_out #(.WIDTH(2)) address_pins (.clk(memory_clk), .d(address), .pad(sdram_a));/; s/BRIDGE_INPUT_TAPS/127/" \
        tests/cases/checks/io_budget.sv > "$out/io_budget_$variant.sv"
    if cmp -s "$out/io_budget_$variant.sv" "$out/io_budget_registered.sv"; then
        echo "checks: the $variant pattern changed nothing"
        failed=$((failed + 1))
    fi
    yosys -q -p "read_slang -D SYNTHESIS rtl/cells/board/ecp5_primitives.sv rtl/cells/board/cell_io_in.sv \
        rtl/cells/board/cell_io_in_ddr.sv rtl/cells/board/cell_io_out.sv rtl/cells/board/cell_io_clock_out.sv \
        rtl/cells/board/cell_io_bidir.sv $out/io_budget_$variant.sv --top io_budget; synth_ecp5 -nowidelut -top io_budget -json $out/io_budget_$variant.json"
    IO_DELAYS=$out/io_budget_$variant.delays.json nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
        --json "$out/io_budget_$variant.json" --lpf tests/cases/checks/io_budget.lpf --placer static \
        --post-route flow/io_delays.py --log "$out/io_budget_$variant.nextpnr.log" > /dev/null 2>&1
done
says io-budget-registered "rising-edge launch, EDGE 1, falling-edge sample: setup 2.56 ns and hold 2.56 ns"
says io-budget-registered "falling-to-rising hand-off in the cell: 5.86 ns of low phase"
expect fail io-budget-video-register io_budget "$out/io_budget_video_register.delays.json"
says io-budget-video-register "video0_de has no input DDR cell in its I/O cell"
expect fail io-budget-video-one-sample io_budget "$out/io_budget_video_one_sample.delays.json"
says io-budget-video-one-sample "video0_de feeds the design from only one sample of its input DDR cell"
plant_delays inverted_video 'pins["video0_y[0]"]["clock_input_mux"] = "INV"'
expect fail io-budget-video-inverted-clock io_budget "$out/io_budget_inverted_video.json"
says io-budget-video-inverted-clock "video0_y[0] has its input DDR cell on clock mux 'INV', not CLK"
python3 - "$(dirname "$(command -v ecppack)")/../share/trellis/database/ECP5/timing/speed_7/cells.json" \
    "$out/io_budget_wide_cell.json" <<'PY'
import json, sys
cells = json.load(open(sys.argv[1]))
for check in cells["IOLOGIC:MODE=IDDRX1F"]:
    if check.get("type") == "Width":
        check["width"] = [6000, 6000, 6000]
json.dump({"IOLOGIC:MODE=IDDRX1F": cells["IOLOGIC:MODE=IDDRX1F"]}, open(sys.argv[2], "w"))
PY
expect fail io-budget-video-wide-cell io_budget "$out/io_budget_registered.delays.json" --cell-timing "$out/io_budget_wide_cell.json"
says io-budget-video-wide-cell "port 0 hand-off margin -0.14 ns"
expect fail io-budget-no-cell-timing io_budget "$out/io_budget_registered.delays.json" --cell-timing "$out/no_cells.json"
says io-budget-no-cell-timing "no IDDRX1F pulse width in"
echo "{}" > "$out/io_budget_empty.json"
expect fail io-budget-no-pins io_budget "$out/io_budget_empty.json"
expect fail io-budget-no-file io_budget "$out/io_budget_missing.json"

# clock nets against the clock plan: board cells, silicon cells, a gate in plain logic, a plan clock unused
for variant in board silicon logic unused; do
    cells=board
    clock=gated_clk
    [ $variant = silicon ] && cells=silicon
    [ $variant = logic ] && clock="core_clk \\& enable"
    sed "s/GATED_CLOCK/$clock/" tests/cases/checks/clock_plan.sv > "$out/clock_plan_$variant.sv"
    [ $variant = unused ] && sed -i "/posedge usb_clkout/d" "$out/clock_plan_$variant.sv"
    rm -f "$out/clock_plan_$variant.json"
    yosys -q -p "read_slang -D SYNTHESIS rtl/cells/board/ecp5_primitives.sv rtl/cells/board/cell_pll.sv \
        rtl/cells/$cells/cell_clock_gate.sv rtl/cells/$cells/cell_clock_divider.sv $out/clock_plan_$variant.sv \
        --top clock_plan; synth_ecp5 -nowidelut -top clock_plan -json $out/clock_plan_$variant.json"
    expect pass clock-plan-synth-$variant test -s "$out/clock_plan_$variant.json"
done
expect pass clock-plan-board python3 tools/clock_plan.py --netlist "$out/clock_plan_board.json"
expect fail clock-plan-silicon-gate python3 tools/clock_plan.py --netlist "$out/clock_plan_silicon.json"
expect fail clock-plan-gate-in-logic python3 tools/clock_plan.py --netlist "$out/clock_plan_logic.json"
expect fail clock-plan-clock-unused python3 tools/clock_plan.py --netlist "$out/clock_plan_unused.json"
expect fail clock-plan-no-netlist python3 tools/clock_plan.py --netlist "$out/missing.json"
sed "s/^Clocks$/Clock list/" doc/pinplan.rst > "$out/no_clock_table.rst"
expect fail clock-plan-no-table python3 tools/clock_plan.py --netlist "$out/clock_plan_board.json" --plan "$out/no_clock_table.rst"

# reset nets: synchronizers, a global buffer and one combining LUT, a merged local synchronizer,
# a domain reset into plain logic, two LUT levels, a reset from a data pin, directly and through
# the global buffer
for variant in good UNKEPT DOMAIN_LOGIC TWO_LEVELS DATA_RESET BUFFERED_DATA; do
    defines=""
    [ $variant != good ] && defines="-D $variant"
    rm -f "$out/reset_tree_$variant.json"
    yosys -q -p "read_slang -D SYNTHESIS $defines rtl/cells/board/ecp5_primitives.sv rtl/cells/common/cell_reset_sync.sv \
        rtl/cells/board/cell_reset_buffer.sv tests/cases/checks/reset_tree.sv --top reset_tree; \
        synth_ecp5 -nowidelut -top reset_tree -json $out/reset_tree_$variant.json"
done
reset_tree() {
    python3 tools/reset_tree.py --netlist "$out/reset_tree_$1.json" --direct-only domain_sync --expect-kept 2
}
expect pass reset-tree reset_tree good
expect fail reset-tree-merged reset_tree UNKEPT
says reset-tree-merged "1 kept reset synchronizers, not 2"
expect fail reset-tree-domain-logic reset_tree DOMAIN_LOGIC
says reset-tree-domain-logic "takes the reset of domain_sync directly, outside a synchronizer"
expect fail reset-tree-two-levels reset_tree TWO_LEVELS
says reset-tree-two-levels "through 2 LUT levels"
expect fail reset-tree-data-reset reset_tree DATA_RESET
says reset-tree-data-reset "takes its reset from port data, which is not a flop"
expect fail reset-tree-buffered-data reset_tree BUFFERED_DATA
says reset-tree-buffered-data "takes its reset from port data, which is not a flop"
expect fail reset-tree-no-netlist reset_tree missing

# documents and logs
expect fail docs-bad-table python3 tools/check_docs.py tests/cases/checks/bad_table.rst
: > "$out/empty.log"
expect fail utilization-empty-log python3 flow/utilization.py "$out/empty.log"

# release record from a passing set of logs, and from copies with a log, a section or a line spoiled
release_record() {
    python3 tools/release_record.py record --release "${2:-2.0}" --build "$out/release-$1" --seed-count "${3:-4}" \
        --out "$out/release-$1/record.md" --excerpts "$out/release-$1/excerpts" --changelog "$out/release-$1/CHANGELOG.md"
}
for variant in good filled differ eight-seeds no-log no-section bad-line failed-step failed-test unknown-figure no-results \
    no-version other-range other-release other-minor; do
    rm -rf "$out/release-$variant"
    cp -r tests/cases/release "$out/release-$variant"
done
cp CHANGELOG.md "$out/release-good/"
echo "The bitstream is {{bitstream_size}} long." >> "$out/release-unknown-figure/CHANGELOG.md"
configs=tests/cases/release/configs
python3 tools/release_record.py compare $configs/first.stand-in $configs/second.stand-in $configs/first.config \
    $configs/second.config > "$out/release-compare.txt"
sed -i '/^compare: /d' "$out/release-differ/release/bitstream.log"
cat "$out/release-compare.txt" >> "$out/release-differ/release/bitstream.log"
rm "$out/release-no-log/release/coverage.log"
sed -i '/^hold violations/d' "$out/release-no-section/pnr/seed1/timing.txt"
sed -i 's/ 137\.49 / 137.49 MHz /' "$out/release-bad-line/pnr/seed2/timing.txt"
sed -i 's/^coverage\t0\t/coverage\t1\t/' "$out/release-failed-step/release/steps.tsv"
sed -i 's/^PASS line coverage .*/FAIL line coverage 86.2% below the target of 90%/' \
    "$out/release-failed-step/release/coverage.log"
sed -i 's/^test\t0\t/test\t2\t/' "$out/release-failed-test/release/steps.tsv"
rm -r "$out/release-no-results/tb/results"
sed -i '/^version: VERSION/d' "$out/release-no-version/release/version.log"
sed -i 's/^version: VERSION 00020002/version: VERSION 00020001/' "$out/release-other-range/release/version.log"
expect pass release-record release_record good
expect pass release-record-title grep -qx "# Release 2.0" "$out/release-good/record.md"
expect pass release-record-range grep -qx 'The release build has the search range R2 and `VERSION` 0x00020002.' \
    "$out/release-good/record.md"
expect pass release-record-r1-build grep -q '^| `generated_r2_fields_256x64` on the R1 build | records differ' \
    "$out/release-good/record.md"
expect pass release-record-testbench grep -q "^| top-level testbench | 47 of 47 cases passed |" "$out/release-good/record.md"
expect fail release-record-second-release grep -q "second release" "$out/release-good/record.md"
expect pass release-record-filled grep -q "meets every clock" "$out/release-good/CHANGELOG.md"
expect fail release-record-placeholder-left grep -q "{{" "$out/release-good/CHANGELOG.md"
expect pass release-record-unrouted-seed grep -q "^| 3 | NOT MET | not reached |" "$out/release-good/record.md"
expect pass release-record-missed-clock grep -q "^| 4 | NOT MET | 73.54 (+6.40 ns) | 110.16 (-1.08 ns, missed) |" \
    "$out/release-good/record.md"
expect pass release-record-stand-in-changelog release_record filled
expect pass release-record-stand-in-filled grep -qF 'Release 2.0 is the R2 build, with `VERSION` 0x00020002.' \
    "$out/release-filled/CHANGELOG.md"
expect pass release-record-ring-filled grep -q "resumes at count 25 after 4 missed pictures" \
    "$out/release-filled/CHANGELOG.md"
expect pass release-record-differ release_record differ
says release-record-differ "written, the release passed"
expect pass release-record-differ-listed grep -q "R12C40:PLC2: 1 lines only in the first run" \
    "$out/release-differ/record.md"
expect fail release-record-eight-seeds release_record eight-seeds 2.0 8
expect pass release-record-eight-seeds-named grep -q "4 seeds ran, not 8" "$out/release-eight-seeds/record.md"
expect fail release-record-no-log release_record no-log
says release-record-no-log "coverage.log is missing"
expect fail release-record-no-section release_record no-section
says release-record-no-section "no hold count"
expect fail release-record-bad-line release_record bad-line
says release-record-bad-line "cannot parse the line"
expect fail release-record-unknown-figure release_record unknown-figure
says release-record-unknown-figure "no figure for bitstream_size"
expect fail release-record-no-results release_record no-results
says release-record-no-results "no top-level testbench results"
expect fail release-record-no-version release_record no-version
says release-record-no-version "no VERSION of the elaborated design"
for variant in no-log no-section bad-line unknown-figure no-results no-version; do
    expect fail release-record-$variant-unwritten test -e "$out/release-$variant/record.md"
done
expect fail release-record-failed-step release_record failed-step
says release-record-failed-step "written, the release failed"
expect pass release-record-failed-step-listed grep -q "Line coverage (failed): FAIL line coverage 86.2%" \
    "$out/release-failed-step/record.md"
expect pass release-record-failed-step-unfilled cmp tests/cases/release/CHANGELOG.md "$out/release-failed-step/CHANGELOG.md"
expect fail release-record-failed-test release_record failed-test
expect pass release-record-failed-test-listed grep -q "^\* Test command (failed): exit status 2$" \
    "$out/release-failed-test/record.md"
expect fail release-record-other-range release_record other-range
expect pass release-record-other-range-listed grep -q "VERSION 0x00020001 gives range R1, the synthesis R2" \
    "$out/release-other-range/record.md"
expect fail release-record-other-release release_record other-release 3.0
expect pass release-record-other-release-listed grep -q "VERSION 0x00020002 names release 2.0, not 3.0" \
    "$out/release-other-release/record.md"
expect fail release-record-other-minor release_record other-minor 2.1
expect pass release-record-other-minor-listed grep -q "VERSION 0x00020002 names release 2.0, not 2.1" \
    "$out/release-other-minor/record.md"

# release name from the changelog's newest heading or from the variable, and a committed record in the way
release_name() {
    python3 tools/release_record.py name --runs "$out/release-names" "$@"
}
mkdir -p "$out/release-names"
changelog=tests/cases/release/CHANGELOG.md
sed '/^## /d' $changelog > "$out/release-names/no-heading.md"
sed 's/^## 2\.0 (not yet released)$/## Unreleased/' $changelog > "$out/release-names/unreleased.md"
expect pass release-name release_name --changelog $changelog
says release-name "2.0"
expect pass release-name-variable release_name --changelog $changelog --release 2.1
says release-name-variable "2.1"
expect fail release-name-no-heading release_name --changelog "$out/release-names/no-heading.md"
says release-name-no-heading "has no release heading"
expect fail release-name-not-a-number release_name --changelog "$out/release-names/unreleased.md"
says release-name-not-a-number "gives the release name 'Unreleased', which is not a release number"
expect fail release-name-committed python3 tools/release_record.py name --changelog $changelog --release 1.0 --runs runs
says release-name-committed "runs/release-1.0.md is committed"

# search unit growth: a wider search range, trees grown by half, a tree left empty, inputs missing,
# cut short, unplaced or from two builds
growth_build() {
    local variant=$1 parameters=$2
    rm -f "$out/growth_$variant.json" "$out/growth_$variant.placed.json"
    yosys -q -p "read_slang $parameters tests/cases/checks/growth.sv --top growth; \
        synth_ecp5 -nowidelut -top growth -json $out/growth_$variant.json" > "$out/growth_$variant.yosys.log" 2>&1
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --no-route \
        --json "$out/growth_$variant.json" --write "$out/growth_$variant.placed.json" \
        --log "$out/growth_$variant.nextpnr.log" > /dev/null 2>&1
}
growth_build r1 "-G RANGE_FIELD_Y=4" &
growth_build r2 "-G RANGE_FIELD_Y=6" &
wait
growth_build wide "-G RANGE_FIELD_Y=6 -G TREE_WIDTH=24" &
growth_build empty "-G RANGE_FIELD_Y=6 -G EMPTY_TREE=1" &
wait
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only --json "$out/growth_r2.json" \
    --write "$out/growth_packed.placed.json" --log "$out/growth_packed.nextpnr.log" > /dev/null 2>&1
head -c 4096 "$out/growth_r2.placed.json" > "$out/growth_cut.placed.json"
growth() {
    python3 tools/growth.py --lanes 2 --r1-netlist "$out/growth_$1.json" --r1-placed "$out/growth_$2.placed.json" \
        --r2-netlist "$out/growth_$3.json" --r2-placed "$out/growth_$4.placed.json"
}
expect pass growth growth r1 r1 r2 r2
says growth "every search unit and matcher of 2 lanes within 10 %"
expect fail growth-wide-trees growth r1 r1 wide wide
says growth-wide-trees "lane 0 upper frame tree grows by +20.0 % in LUT4"
says growth-wide-trees "lane 1 search unit grows by"
expect fail growth-empty-tree growth r1 r1 empty empty
says growth-empty-tree "lane 0 bottom field tree has no LUT4 cells in the R2 build"
says growth-empty-tree "lane 1 bottom field tree has no placed cells in the R2 build"
expect fail growth-no-placed-design growth r1 r1 r2 missing
says growth-no-placed-design "growth_missing.placed.json cannot be read"
expect fail growth-cut-placed-design growth r1 r1 r2 cut
says growth-cut-placed-design "is not JSON"
expect fail growth-unplaced growth r1 r1 r2 packed
says growth-unplaced "so it is not a placed design"
expect fail growth-two-builds growth r1 r2 r2 r1
says growth-two-builds "so the two do not come from one build"

# logic depth: a parity three kept LUT4 levels deep behind an enable two deep, an adder of four
# CCU2C, flip-flops found by source line, input net and cone, a name matched in part or not at all,
# and netlists cut short, looped, undriven or with an unknown cell in the cone
rm -f "$out/logic_depth.json"
yosys -q -p "read_slang tests/cases/checks/logic_depth.sv --top logic_depth; \
    synth_ecp5 -nowidelut -top logic_depth -json $out/logic_depth.json"
logic_depth() {
    python3 tools/logic_depth.py "$out/logic_depth${1}.json" "${@:2}"
}
expect pass logic-depth logic_depth "" 'stage\.parity' sum
says logic-depth "stage.parity: 1 flip-flop"
says logic-depth "3 LUT4 and 0 CCU2C (LUT4 by input: DI 3, CE 2"
says logic-depth "3 LUT4 into DI of stage.parity from word["
says logic-depth "sum: 8 flip-flops"
says logic-depth "0 LUT4 and 4 CCU2C"
says logic-depth "4 CCU2C into DI of sum["
parity_line=$(grep -n "always_ff @(posedge clk or negedge rst_n)" tests/cases/checks/logic_depth.sv | cut -d: -f1)
expect pass logic-depth-by-line logic_depth "" \
    "parity=src:tests/cases/checks/logic_depth\.sv:$parity_line&resetvalue:0" --path
says logic-depth-by-line "parity: 1 flip-flop (tests/cases/checks/logic_depth.sv:$parity_line), 3 LUT4"
says logic-depth-by-line "stage.second_level_LUT4_Z"
expect pass logic-depth-by-input logic_depth "" 'by_cone=cone:stage\.second_level' 'by_data=data:stage\.parity'
says logic-depth-by-input "by_cone: 1 flip-flop (tests/cases/checks/logic_depth.sv:$parity_line), 3 LUT4"
says logic-depth-by-input "by_data: 1 flip-flop"
says logic-depth-by-input "into DI of echo from stage.parity"
expect fail logic-depth-no-match logic_depth "" 'stage\.parity' 'stage\.missing'
says logic-depth-no-match "pattern stage\.missing matches no TRELLIS_FF"
expect fail logic-depth-part-of-name logic_depth "" 'stage\.par'
says logic-depth-part-of-name "pattern stage\.par matches no TRELLIS_FF"
plant_depth() {
    python3 - "$out/logic_depth.json" "$out/logic_depth_$1.json" "$2" <<'PY'
import json, sys
netlist = json.load(open(sys.argv[1]))
module = netlist["modules"]["logic_depth"]
cells = module["cells"]
drivers = {cell["connections"]["Z"][0]: name for name, cell in cells.items() if cell["type"] == "LUT4"}
parity = module["netnames"]["stage.parity"]["bits"][0]
flop = next(cell for cell in cells.values() if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"] == [parity])
last = drivers[flop["connections"]["DI"][0]]
second = drivers[cells[last]["connections"]["A"][0]]
first = drivers[cells[second]["connections"]["A"][0]]
exec(sys.argv[3])
json.dump(netlist, open(sys.argv[2], "w"))
PY
}
plant_depth loop 'cells[first]["connections"]["B"] = cells[last]["connections"]["Z"]'
plant_depth unknown 'cells[second]["type"] = "LUT6"'
plant_depth undriven 'del cells[first]'
head -c 4096 "$out/logic_depth.json" > "$out/logic_depth_cut.json"
expect fail logic-depth-loop logic_depth _loop 'stage\.parity'
says logic-depth-loop "combinational loop through"
expect fail logic-depth-unknown-cell logic_depth _unknown 'stage\.parity'
says logic-depth-unknown-cell "of type LUT6 drives a cone through Z, and it is neither logic nor a start"
expect fail logic-depth-undriven logic_depth _undriven 'stage\.parity'
says logic-depth-undriven "has no driver"
expect fail logic-depth-cut logic_depth _cut 'stage\.parity'
says logic-depth-cut "is not JSON"
expect fail logic-depth-no-netlist logic_depth _missing 'stage\.parity'
says logic-depth-no-netlist "cannot be read"

# margin floor: a memory clock 0.3 ns inside its period misses a floor of 0.5 ns, 0.6 ns meets it, and a
# floor must name exactly one clock
plant_memory_slack() {
    python3 - "$out/crossing.report.json" "$out/memory_$1.report.json" "$2" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
report["fmax"]["$glbnet$memory_clk"] = {"constraint": 125.0, "achieved": 1000.0 / (8.0 - float(sys.argv[3]))}
json.dump(report, open(sys.argv[2], "w"))
PY
}
plant_memory_slack thin 0.3
plant_memory_slack wide 0.6
floor() {
    python3 flow/timing.py "$out/memory_$1.report.json" "$out/crossing.nextpnr.log" "${@:2}"
}
expect fail timing-below-floor floor thin --floor memory_clk=0.5
says timing-below-floor "timing: floor \$glbnet\$memory_clk 0.50 ns, slack 0.30 ns, BELOW THE FLOOR"
expect pass timing-above-floor floor wide --floor memory_clk=0.5
says timing-above-floor "timing: floor \$glbnet\$memory_clk 0.50 ns, slack 0.60 ns, met"
expect pass timing-thin-without-floor floor thin
expect fail timing-floor-no-clock floor wide --floor pixel_clk=0.5
says timing-floor-no-clock "matches 0 clocks of the report, not one"
expect fail timing-floor-two-clocks floor wide --floor glbnet=0.5
expect fail timing-floor-not-a-number floor wide --floor memory_clk=half

# seeds: pnr.sh stood in by a script that meets or misses by seed number; the committed seed and one
# other must meet, or with ALL_SEEDS_MUST_MEET=1 every seed, two at a time with SEED_JOBS=2
rm -rf "$out/seeds"
mkdir -p "$out/seeds/flow"
cp flow/seeds.sh "$out/seeds/flow/"
cat > "$out/seeds/flow/pnr.sh" <<'SH'
#!/bin/bash
mkdir -p "$1/pnr/seed$2"
if [[ " $MISSED " == *" $2 "* ]]; then
    echo "seed $2 NOT MET, routed in 1 s, failed timing" > "$1/pnr/seed$2/result.txt"
    exit 1
fi
echo "seed $2 met every check, routed in 1 s" > "$1/pnr/seed$2/result.txt"
SH
chmod +x "$out/seeds/flow/pnr.sh"
seeds() {
    (cd "$out/seeds" && env MISSED="$1" ALL_SEEDS_MUST_MEET="$2" SEED_JOBS=2 flow/seeds.sh build 1 2 3 4 5 6 7 8)
}
expect pass seeds-one-other seeds "2 3 4 5 6 7" 0
expect fail seeds-committed-missed seeds "1" 0
expect fail seeds-no-other seeds "2 3 4 5 6 7 8" 0
expect pass seeds-all seeds "" 1
says seeds-all "the committed seed and 7 other seeds met every check (every seed must meet)"
expect fail seeds-all-one-missed seeds "6" 1
says seeds-all-one-missed "6 other seeds met every check and 1 did not (every seed must meet)"
expect fail seeds-all-not-a-flag seeds "" yes

# near-critical listing: two parities three LUT4 levels deep, one two deep and a carry chain on
# memory_clk, the same chain on core_clk, an asynchronous clear and a crossing; then reports without
# detailed timings, with a clock-to-q that the timing database contradicts, with a carry delay that
# no longer gives the critical path of core_clk or the arrival at top, with a route delay from another
# run and without the critical path that calibrates the carry chain
rm -f "$out/near_paths.json" "$out/near_paths.report.json"
rm -rf "$out/near_paths_graphs"
yosys -q -p "read_slang tests/cases/checks/near_paths.sv --top near_paths; \
    synth_ecp5 -nowidelut -top near_paths -json $out/near_paths.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/near_paths.json" --lpf tests/cases/checks/near_paths.lpf \
    --lpf-allow-unconstrained --placer static --report "$out/near_paths.report.json" --detailed-timing-report \
    --write "$out/near_paths.routed.json" --log "$out/near_paths.nextpnr.log" > /dev/null 2>&1
near_paths() {
    local report=$1
    shift
    python3 tools/near_paths.py --graphs "$out/near_paths_graphs" "$@" "$out/near_paths$report.report.json" \
        "$out/near_paths.routed.json"
}
within=$(python3 -c "import json, sys; clock = json.load(open(sys.argv[1]))['fmax']['\$glbnet\$memory_clk\$TRELLIS_IO_IN']
print(round(1000 / clock['constraint'] - 1000 / clock['achieved'] + 1.0, 3))" "$out/near_paths.report.json" 2>/dev/null || echo none)
expect pass near-paths near_paths "" --within "$within"
says near-paths "1 reports reproduced"
says near-paths "endpoints matching the report's arrival: 70 of 70"
for parity in slow_a slow_b; do
    expect pass near-paths-$parity sh -c "grep -A1 'captured into $parity' '$out/near-paths.log' | grep -q 'LUT levels 3, carry cells 0'"
done
expect pass near-paths-all near_paths "" --within 8
expect pass near-paths-carry sh -c "grep -A1 'captured into top' '$out/near-paths-all.log' | grep -Eq 'LUT levels 0, carry cells [1-9]'"
says near-paths-all "(1 asynchronous reset inputs below it not listed)"
expect fail near-paths-no-crossing grep -q "captured into crossed" "$out/near-paths-all.log"
plant_report() {
    python3 - "$out/near_paths.report.json" "$out/near_paths_$1.report.json" "$2" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
exec(sys.argv[3])
json.dump(report, open(sys.argv[2], "w"))
PY
}
plant_report untimed 'del report["detailed_net_timings"]'
plant_report late_launch '
for path in report["critical_paths"]:
    for segment in path["path"]:
        if segment["type"] == "clk-to-q":
            segment["delay"] += 0.1'
plant_report slow_carry '
for path in report["critical_paths"]:
    for segment in path["path"]:
        if segment["type"] == "logic" and segment["from"]["port"] == "FCI" and segment["to"]["port"] == "FCO" \
                and segment["delay"] > 0:
            segment["delay"] += 0.1'
plant_report rerouted '
memory = next(path for path in report["critical_paths"] if path["from"] == path["to"] and "memory_clk" in path["from"])
next(segment for segment in memory["path"] if segment["type"] == "routing")["delay"] += 0.05'
plant_report uncalibrated '
report["critical_paths"] = [path for path in report["critical_paths"] if not path["from"] == path["to"] == "posedge $glbnet$core_clk$TRELLIS_IO_IN"]'
expect fail near-paths-untimed near_paths _untimed
says near-paths-untimed "has no detailed_net_timings (nextpnr was run without --detailed-timing-report)"
expect fail near-paths-late-launch near_paths _late_launch
says near-paths-late-launch "gives TRELLIS_FF clk-to-q Q 0.460 ns, calibrated 0.560 ns"
expect pass near-paths-core near_paths "" --clock core_clk
expect fail near-paths-no-database near_paths "" --timing-database none
says near-paths-no-database "TRELLIS_FF setup LSR at cleared_TRELLIS_FF_Q.LSR"
expect fail near-paths-slow-carry near_paths _slow_carry --clock core_clk
says near-paths-slow-carry "FAIL critical path slack"
expect fail near-paths-slow-carry-memory near_paths _slow_carry
says near-paths-slow-carry-memory "FAIL arrival at top_TRELLIS_FF_Q.DI"
expect fail near-paths-rerouted near_paths _rerouted
says near-paths-rerouted "so the two do not come from one run"
expect fail near-paths-uncalibrated near_paths _uncalibrated
says near-paths-uncalibrated "TRELLIS_COMB_CARRY0 FCI->FCO at"
expect fail near-paths-no-clock near_paths "" --clock pixel_clk
says near-paths-no-clock "matches 0 clocks"
python3 - "$out/near_paths.routed.json" "$out/near_paths_falling.routed.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
design["modules"]["top"]["cells"]["slow_a_TRELLIS_FF_Q"]["parameters"]["CLKMUX"] = "INV"
json.dump(design, open(sys.argv[2], "w"))
PY
expect fail near-paths-falling-edge python3 tools/near_paths.py --graphs "$out/near_paths_graphs" \
    "$out/near_paths.report.json" "$out/near_paths_falling.routed.json"
says near-paths-falling-edge "1 registers on \$glbnet\$memory_clk\$TRELLIS_IO_IN use its falling edge"
expect fail near-paths-no-routed python3 tools/near_paths.py --graphs "$out/near_paths_graphs" \
    "$out/near_paths.report.json" "$out/near_paths_missing.routed.json"
says near-paths-no-routed "cannot be read"

# host program's register map against the interface document, and against a copy with one address moved
expect pass register-map python3 tools/register_map.py --check doc/interface.rst
sed 's/^0x0302   ``DEBUG_COMMAND``/0x0305   ``DEBUG_COMMAND``/' doc/interface.rst > "$out/interface_moved.rst"
expect fail register-map-moved-address python3 tools/register_map.py --check "$out/interface_moved.rst"
says register-map-moved-address "0x0305 DEBUG_COMMAND is not in registers.py"

# lane block defaults against the top level: the tree as it is, the 2.0 defaults, one sub-unit
# default changed, and a design that no longer elaborates
lane_range_copy() {
    rm -rf "$out/lane_range_$1"
    mkdir -p "$out/lane_range_$1"
    cp -r rtl "$out/lane_range_$1/"
}
lane_range() {
    python3 tools/lane_range.py --root "$out/lane_range_$1" --out "$out/lane_range_$1/out"
}
lane_range_copy good
lane_range_copy release_2_0
sed -i 's/^\(    parameter int RANGE_FRAME_Y = \)12/\18/; s/^\(    parameter int RANGE_FIELD_Y = \)6$/\14/' \
    "$out"/lane_range_release_2_0/rtl/lane/*.sv
lane_range_copy loader
sed -i 's/^\(    parameter int RANGE_FIELD_Y = \)6$/\14/' "$out/lane_range_loader/rtl/lane/paff_reference_loader.sv"
lane_range_copy renamed
sed -i 's/^    parameter int RANGE_FIELD_Y = 6$/    parameter int FIELD_Y = 6/' "$out/lane_range_renamed/rtl/lane/paff_search_cost.sv"
expect pass lane-range lane_range good
says lane-range "paff_top has 3 instances of paff_lane"
expect fail lane-range-release-2-0 lane_range release_2_0
says lane-range-release-2-0 "paff_lane defaults to RANGE_X=8 RANGE_FRAME_Y=8 RANGE_FIELD_Y=4, but paff_top.channels[0].lane receives RANGE_X=8 RANGE_FRAME_Y=12 RANGE_FIELD_Y=6"
expect fail lane-range-loader lane_range loader
says lane-range-loader "paff_reference_loader defaults to RANGE_FIELD_Y=4, but paff_top.channels[2].lane.search.loader receives RANGE_FIELD_Y=6"
expect fail lane-range-unelaborated lane_range renamed
says lane-range-unelaborated "elaboration of paff_top failed"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
