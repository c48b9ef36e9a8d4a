#!/bin/bash
set -euo pipefail

# paff_memory out of context, memory clock at 167 MHz, with plain registers in place of the I/O cells
out=${1:-build/mem/ooc}
seed=${2:-${SEED:-1}}
mkdir -p "$out"

grep -v 'cell_io_' rtl/cells/board.f > "$out/cells.f"
printf '%s\n' rtl/cells/silicon/cell_io_out.sv tests/unit/mem/ooc/cell_io_clock_out.sv \
    tests/unit/mem/ooc/cell_io_bidir.sv >> "$out/cells.f"
printf -- '-f %s\n-f rtl/mem/mem.f\n' "$out/cells.f" > "$out/files.f"

BUILD=$out OUTPUT=$out/paff_memory.json TOP=paff_memory FILELIST=$out/files.f \
    yosys -q -l "$out/yosys.log" -c flow/synth.tcl

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --pre-pack tests/unit/mem/ooc/clocks.py --seed "$seed" --json "$out/paff_memory.json" \
    --report "$out/report.json" --log "$out/nextpnr.log" --timing-allow-fail
python3 flow/timing.py "$out/report.json" "$out/nextpnr.log" | tee "$out/timing.txt"
