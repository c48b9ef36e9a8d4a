ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane
CELLS ?= board
SEARCH ?= real
CHANNEL ?= 1
RANGE ?= R2
SEED ?= 1
JOBS ?= 3

# search range of the build, R1 and R2 objects in folders of their own
ifeq ($(RANGE),R1)
RANGE_FRAME_Y = 8
RANGE_FIELD_Y = 4
else ifeq ($(RANGE),R2)
RANGE_FRAME_Y = 12
RANGE_FIELD_Y = 6
else
$(error RANGE must be R1 or R2)
endif
ifneq ($(origin RANGE_FIELD_Y)$(origin RANGE_FRAME_Y),filefile)
$(error lane: the vertical ranges follow RANGE, set RANGE=R1 or RANGE=R2 instead)
endif
RANGE_OUT = $(BUILD)/$(RANGE)

MODEL_SOURCES = $(addprefix $(ROOT)/model/,decimate.cpp search.cpp lane.cpp record.cpp)
OUT = $(RANGE_OUT)/$(CELLS)-$(SEARCH)

.PHONY: run full lint registers planted ooc all ranges clean

# the silicon variant runs with the latch-based gates and a divided clock, and
# must give the board variant's records byte for byte, lane cycle counts included
all: lint registers
	$(MAKE) run CELLS=board SEARCH=$(SEARCH)
	$(MAKE) run CELLS=silicon SEARCH=$(SEARCH)
	cmp $(RANGE_OUT)/board-$(SEARCH)/records.txt $(RANGE_OUT)/silicon-$(SEARCH)/records.txt
	@echo "lane: $(RANGE) board and silicon records identical ($$(wc -l < $(RANGE_OUT)/board-$(SEARCH)/records.txt) records)"

ranges:
	$(MAKE) all RANGE=R1
	$(MAKE) all RANGE=R2

# lane file list with the search unit or its model-driven stand-in
$(OUT)/files.f: $(ROOT)/rtl/lane/lane.f $(ROOT)/rtl/cells/$(CELLS).f
	@mkdir -p $(OUT)
	sed 's|^|$(ROOT)/|' $(ROOT)/rtl/cells/$(CELLS).f > $@
ifeq ($(SEARCH),stub)
	sed -e 's|^rtl/lane/paff_search.sv|tests/unit/lane/stub/paff_search.sv|' -e 's|^|$(ROOT)/|' \
		$(ROOT)/rtl/lane/lane.f >> $@
else
	sed 's|^|$(ROOT)/|' $(ROOT)/rtl/lane/lane.f >> $@
endif

$(OUT)/Vpaff_lane: $(OUT)/files.f tb_lane.cpp $(MODEL_SOURCES) $(ROOT)/model/paff_model.h FORCE
	MAKEFLAGS= verilator --cc --exe --build -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
		--top-module paff_lane -GCHANNEL=$(CHANNEL) -GRANGE_FIELD_Y=$(RANGE_FIELD_Y) -GRANGE_FRAME_Y=$(RANGE_FRAME_Y) \
		-CFLAGS "-std=c++17 -O2 -I$(ROOT)/model -DLANE_CHANNEL=$(CHANNEL) \
		-DLANE_RANGE_FIELD_Y=$(RANGE_FIELD_Y) -DLANE_RANGE_FRAME_Y=$(RANGE_FRAME_Y)" \
		--Mdir $(OUT)/obj -o $(OUT)/Vpaff_lane -f $(OUT)/files.f \
		$(abspath tb_lane.cpp) $(MODEL_SOURCES) > $(OUT)/build.log 2>&1 || (tail -30 $(OUT)/build.log; false)

run: $(OUT)/Vpaff_lane
	rm -f $(OUT)/records.txt
	$(OUT)/Vpaff_lane +seed=$(SEED) +records=$(OUT)/records.txt +verilator+rand+reset+2 +verilator+seed+$(SEED)

# two 1920 x 1080 pictures, outside continuous integration
full: $(OUT)/Vpaff_lane
	$(OUT)/Vpaff_lane +seed=$(SEED) +full +verilator+rand+reset+2 +verilator+seed+$(SEED)

# every lane file in all three front ends, with the cells the lane uses from both variants
lint:
	@mkdir -p $(RANGE_OUT)
	cd $(ROOT) && for cells in board silicon; do \
		grep 'cell_ram_\|cell_reset_sync\|cell_sad_column\|cell_clock_\|ecp5_primitives' rtl/cells/$$cells.f > $(RANGE_OUT)/cells-$$cells.f; \
		verilator --lint-only -Wall --top-module paff_lane -GRANGE_FRAME_Y=$(RANGE_FRAME_Y) -GRANGE_FIELD_Y=$(RANGE_FIELD_Y) \
			-f $(RANGE_OUT)/cells-$$cells.f -f rtl/lane/lane.f || exit 1; \
		iverilog -g2012 -s paff_lane -Ppaff_lane.RANGE_FRAME_Y=$(RANGE_FRAME_Y) -Ppaff_lane.RANGE_FIELD_Y=$(RANGE_FIELD_Y) \
			-o $(RANGE_OUT)/lint-$$cells.vvp -f $(RANGE_OUT)/cells-$$cells.f -f rtl/lane/lane.f || exit 1; \
		yosys -q -p "read_slang -D SYNTHESIS -G RANGE_FRAME_Y=$(RANGE_FRAME_Y) -G RANGE_FIELD_Y=$(RANGE_FIELD_Y) \
			-f $(RANGE_OUT)/cells-$$cells.f -f rtl/lane/lane.f --top paff_lane; hierarchy -top paff_lane" || exit 1; \
	done
	@echo "lane lint: verilator, icarus and slang pass on both cell variants, $(RANGE)"

registers:
	@mkdir -p $(RANGE_OUT)
	iverilog -g2012 -o $(RANGE_OUT)/tb_channel_registers.vvp tb_channel_registers.sv \
		$(ROOT)/rtl/lane/paff_channel_registers.sv
	vvp -n $(RANGE_OUT)/tb_channel_registers.vvp

# planted bugs that the tests above must catch
planted:
	./planted.sh $(BUILD)/planted

# out-of-context place and route of the lane, search unit replaced when SEARCH=standin
ooc:
	ooc/ooc.sh paff_lane $(BUILD)/ooc/paff_lane $(if $(filter standin,$(SEARCH)),standin,)

clean:
	rm -rf $(BUILD)

FORCE:
