#!/bin/bash
set -euo pipefail
build=${1:-build/mem/controller}
cells=${2:-rtl/cells/silicon}
mkdir -p "$build"
MAKEFLAGS= verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
    ${PARAMS:-} --top-module tb_sdram_controller -Mdir "$build" -j 3 \
    ${TB:-tests/unit/mem/tb_sdram_controller.sv} ${MODEL:-tests/unit/mem/sdram_model.sv} \
    ${CONTROLLER:-rtl/mem/paff_sdram_controller.sv} rtl/mem/paff_sdram_phy.sv \
    "$cells"/cell_io_out.sv "$cells"/cell_io_bidir.sv "$cells"/cell_io_clock_out.sv \
    rtl/cells/common/cell_reset_sync.sv rtl/cells/common/cell_sync_bit.sv > "$build/build.log"
"$build/Vtb_sdram_controller"
