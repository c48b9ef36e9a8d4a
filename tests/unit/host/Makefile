ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/host
VARIANTS = board silicon
SOURCES = $(ROOT)/tests/unit/host/tb_host.sv $(wildcard $(ROOT)/rtl/host/*.sv)

.PHONY: run run-board run-silicon

run: run-board run-silicon

run-board: $(BUILD)/board/Vtb_host
run-silicon: $(BUILD)/silicon/Vtb_host

$(BUILD)/%/Vtb_host: $(SOURCES) $(ROOT)/rtl/host/host.f $(ROOT)/rtl/cells/%.f
	mkdir -p $(BUILD)/$*
	cd $(ROOT) && MAKEFLAGS= verilator --binary --timing -j 3 -Wno-fatal -Wno-TIMESCALEMOD \
		--top-module tb_host -Mdir $(BUILD)/$* -o Vtb_host \
		-f rtl/cells/$*.f -f rtl/host/host.f tests/unit/host/tb_host.sv > $(BUILD)/$*/build.log 2>&1 \
		|| (tail -30 $(BUILD)/$*/build.log; exit 1)

run-board run-silicon:
	$(BUILD)/$(@:run-%=%)/Vtb_host +stall | tee $(BUILD)/$(@:run-%=%)/run.log
	grep -q "tb_host: PASS" $(BUILD)/$(@:run-%=%)/run.log
