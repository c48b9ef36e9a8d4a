ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/search/unit
CELLS ?= board
CELL_LIST ?= rtl/cells/$(CELLS).f
RANGE ?= R2
JOBS ?= 3

ifeq ($(RANGE),R1)
FIELD_Y = 4
else ifeq ($(RANGE),R2)
FIELD_Y = 6
else
$(error RANGE must be R1 or R2)
endif

SEARCH_SOURCES = $(addprefix rtl/lane/, paff_reference_loader.sv paff_window.sv \
	paff_matcher_tree.sv paff_search_cost.sv paff_search.sv)
BENCH_SOURCE = $(ROOT)/tests/unit/search/tb_search.cpp
MODEL = $(BUILD)/model/libpaffmodel.a
OBJECTS = $(BUILD)/$(CELLS)-$(RANGE)
BENCH = $(OBJECTS)/Vpaff_search

.PHONY: all run variants reset model clean

all: $(BENCH)

model: $(MODEL)

$(MODEL): $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h)
	$(MAKE) -C $(ROOT)/model BUILD=$(BUILD)/model $(MODEL)

$(BENCH): $(BENCH_SOURCE) $(addprefix $(ROOT)/, $(SEARCH_SOURCES)) $(wildcard $(ROOT)/rtl/cells/*/*.sv) $(MODEL)
	@test -f $(ROOT)/$(CELL_LIST) || { echo "search unit: cell list $(CELL_LIST) missing"; exit 1; }
	cd $(ROOT) && MAKEFLAGS= verilator --cc --exe --build -j $(JOBS) -Wall -Wno-fatal --top-module paff_search \
		-GRANGE_FRAME_Y=$$(( 2 * $(FIELD_Y) )) -GRANGE_FIELD_Y=$(FIELD_Y) \
		--x-assign unique --x-initial unique \
		-Mdir $(OBJECTS) -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model -DRANGE_FIELD_Y=$(FIELD_Y)" \
		-LDFLAGS "$(MODEL)" \
		-f $(CELL_LIST) $(SEARCH_SOURCES) $(BENCH_SOURCE)

# the unit cases, each a separate process so a crash stops the run
CASES_R1 = \
	"--width 128 --height 32 --content random --seed 1" \
	"--width 128 --height 32 --content shifted --seed 2" \
	"--width 192 --height 48 --content shifted --seed 3 --lambda 9" \
	"--width 192 --height 48 --content random --seed 4 --lambda 0" \
	"--width 128 --height 32 --content flat --seed 5 --lambda 0" \
	"--width 128 --height 32 --content flat --seed 6 --lambda 3" \
	"--width 192 --height 48 --content ramp --seed 7 --lambda 1" \
	"--width 128 --height 32 --content shifted --seed 8 --lambda 255 --stall 60 --latency 200 --gaps" \
	"--width 128 --height 80 --content shifted --seed 9 --pictures 4" \
	"--width 128 --height 80 --content extreme --seed 10 --lambda 255 --pictures 4"
CASES_R2 = $(CASES_R1)

run: $(BENCH)
	@set -e; for options in $(CASES_$(RANGE)); do \
		echo "search unit: $(CELLS) $(RANGE) $$options"; \
		$(BENCH) $$options +verilator+seed+7 +verilator+rand+reset+2; \
	done

# four-state run in Icarus, both cell variants
reset:
	@set -e; mkdir -p $(BUILD)/icarus; for cells in board silicon; do \
		cd $(ROOT) && iverilog -g2012 -s tb_search_reset -Ptb_search_reset.RANGE_FIELD_Y=$(FIELD_Y) \
			-o $(BUILD)/icarus/reset-$$cells-$(RANGE).vvp \
			-f rtl/cells/$$cells.f $(SEARCH_SOURCES) tests/unit/search/tb_search_reset.sv; \
		vvp -n $(BUILD)/icarus/reset-$$cells-$(RANGE).vvp | tee $(BUILD)/icarus/reset-$$cells-$(RANGE).log; \
		grep -q "tb_search_reset: PASS" $(BUILD)/icarus/reset-$$cells-$(RANGE).log; \
	done

# both cell variants, both ranges
variants:
	@set -e; for cells in board silicon; do for range in R1 R2; do \
		$(MAKE) --no-print-directory CELLS=$$cells RANGE=$$range run; \
	done; done

clean:
	rm -rf $(BUILD)
