#!/bin/bash
set -euo pipefail

out=${1:-build/lint}
mkdir -p "$out"

for variant in board silicon; do
    echo "lint: verilator $variant"
    verilator --lint-only -Wall --top-module paff_top -f rtl/$variant.f 2>&1 | tee "$out/verilator-$variant.log"

    echo "lint: icarus $variant"
    iverilog -g2012 -s paff_top -o "$out/icarus-$variant.vvp" -f rtl/$variant.f 2>&1 | tee "$out/icarus-$variant.log"

    echo "lint: slang $variant"
    yosys -q -l "$out/slang-$variant.log" -p "read_slang -f rtl/$variant.f --top paff_top; hierarchy -top paff_top"
done
echo "lint: both variants pass"
