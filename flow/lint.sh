#!/bin/bash
set -euo pipefail

out=${1:-build/lint}
mkdir -p "$out"

# domain resets are also sampled as data by the crossing cells, to hold the far
# side while this side is in reset, so the async-and-sync reset warning is off
for variant in board silicon; do
    echo "lint: verilator $variant"
    verilator --lint-only -Wall -Wno-SYNCASYNCNET --timescale 1ns/1ps --top-module paff_top -f rtl/$variant.f 2>&1 | tee "$out/verilator-$variant.log"

    echo "lint: icarus $variant"
    python3 flow/filelist.py rtl/$variant.f > "$out/$variant.files"
    iverilog -g2012 -s paff_top -o "$out/icarus-$variant.vvp" -c "$out/$variant.files" 2>&1 | tee "$out/icarus-$variant.log"

    echo "lint: slang $variant"
    yosys -q -l "$out/slang-$variant.log" -p "read_slang -f rtl/$variant.f --top paff_top; hierarchy -top paff_top"
done
echo "lint: both variants pass"
