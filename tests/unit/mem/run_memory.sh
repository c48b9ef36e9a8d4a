#!/bin/bash
set -euo pipefail
build=${1:-build/mem/memory}
variant=${2:-silicon}
shift 2 || true
mkdir -p "$build"
MAKEFLAGS= verilator --binary --timing --unroll-count 4 -CFLAGS -O1 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Wno-TIMESCALEMOD \
    "$@" --top-module tb_memory -Mdir "$build" -j 3 \
    ${TB:-tests/unit/mem/tb_memory.sv} ${MODEL:-tests/unit/mem/sdram_model.sv} \
    -f rtl/cells/$variant.f -f ${MEM_LIST:-rtl/mem/mem.f} > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/Vtb_memory" ${RUN_ARGS:-}
