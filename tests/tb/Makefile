BUILD ?= ../../build/tb
JOBS ?= 8
BUILD_JOBS ?= 12
THREADS ?= 1
CASE_TIMEOUT ?= 900
SMOKE_CASE ?= generated_static_256x64
SILICON_CASES ?= generated_static_256x64
CASES ?= $(BUILD)/../cases

# an empty BUILD would put every output, and the rm -rf of the results, at the root
ifeq ($(strip $(BUILD)),)
$(error BUILD must name a folder)
endif

ROOT := $(abspath ../..)
HERE := $(abspath .)
OUT := $(abspath $(BUILD))
MODEL_BUILD := $(OUT)/model
MODEL_LIBRARY := $(MODEL_BUILD)/libpaffmodel.a
DESIGN_LIST ?= rtl/board.f

# search range of the design, R2 unless the caller asks for R1
RANGE ?= R2
ifeq ($(RANGE),R2)
SEARCH_RELEASE = 2
else ifeq ($(RANGE),R1)
SEARCH_RELEASE = 1
else
$(error RANGE must be R1 or R2)
endif

SOURCES = main.cpp bench.cpp sdram_model.cpp host.cpp video_source.cpp pictures.cpp checker.cpp \
          selftests.cpp serve.cpp cases.cpp $(sort $(wildcard cases_*.cpp))
HEADERS = $(wildcard *.h)

VERILATOR_FLAGS = -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" --cc --exe --build --timing --pins-inout-enables --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -O3 --x-assign unique --x-initial unique \
                  -j $(BUILD_JOBS) --output-split 20000 --threads $(THREADS)

# Verilator's own make runs outside the jobserver of the calling make, so that its -j
# applies. Under the jobserver of the test target it got no token and compiled one file at a time.
# top name, output directory, extra sources
define verilate
	cd $(ROOT) && MAKEFLAGS= verilator $(VERILATOR_FLAGS) --top-module $(1) -Mdir $(2) -o tb \
		-CFLAGS "-std=c++17 -O2 -DTB_TOP=V$(1) -DTB_TOP_HEADER='\"V$(1).h\"' -DTB_ROOT='\"$(ROOT)\"' -DTB_SEARCH_RELEASE=$(SEARCH_RELEASE) -I$(HERE) -I$(ROOT)/model" \
		-LDFLAGS "$(MODEL_LIBRARY)" \
		$(3) $(addprefix $(HERE)/,$(SOURCES))
endef

.PHONY: all selftest device build run run-built one smoke serve-smoke clean

all: run

$(MODEL_LIBRARY): $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h)
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(MODEL_LIBRARY)

$(OUT)/standin/tb: $(SOURCES) $(HEADERS) standin_top.sv $(MODEL_LIBRARY)
	@mkdir -p $(OUT)/standin
	$(call verilate,standin_top,$(OUT)/standin,$(HERE)/standin_top.sv)

# the design build is allowed to fail: its cases are then reported as not run
$(OUT)/device/tb: $(SOURCES) $(HEADERS) $(MODEL_LIBRARY) FORCE
	@mkdir -p $(OUT)/device && rm -f $(OUT)/device/tb
	-$(call verilate,paff_top,$(OUT)/device,-GSEARCH_RELEASE=$(SEARCH_RELEASE) -f $(DESIGN_LIST)) > $(OUT)/device/build.log 2>&1; \
		tail -5 $(OUT)/device/build.log

# the silicon cell variant: latch-based clock gates and divided clocks
$(OUT)/silicon/tb: $(SOURCES) $(HEADERS) $(MODEL_LIBRARY) FORCE
	@mkdir -p $(OUT)/silicon && rm -f $(OUT)/silicon/tb
	-$(call verilate,paff_top,$(OUT)/silicon,-GSEARCH_RELEASE=$(SEARCH_RELEASE) -f rtl/silicon.f) > $(OUT)/silicon/build.log 2>&1; \
		tail -5 $(OUT)/silicon/build.log

FORCE:

selftest: $(OUT)/standin/tb
	@rm -rf $(OUT)/results && mkdir -p $(OUT)/results
	@$(OUT)/standin/tb --list | grep '^self_' | xargs -P $(JOBS) -I{} sh -c \
		'$(OUT)/standin/tb --case {} --cases $(abspath $(CASES)) > $(OUT)/results/{}.txt 2>&1; true'
	@./summary.sh $(OUT)/results

device: $(OUT)/device/tb

build: $(OUT)/device/tb $(OUT)/silicon/tb $(OUT)/standin/tb

run: build
	@$(MAKE) --no-print-directory run-built

# the cases on the testbenches already built; full_ cases are the full-length
# runs of tests/full, outside this target
run-built:
	@rm -rf $(OUT)/results && mkdir -p $(OUT)/results
	@$(OUT)/standin/tb --list | grep '^self_' | xargs -P $(JOBS) -I{} sh -c \
		'$(OUT)/standin/tb --case {} --cases $(abspath $(CASES)) > $(OUT)/results/{}.txt 2>&1; true'
	@ls $(CASES)/*/analyzed.txt > /dev/null 2>&1 || \
		echo "case generated_cases: failed (not run, no generated cases in $(CASES))" > $(OUT)/results/generated.txt
	@$(OUT)/standin/tb --list --cases $(abspath $(CASES)) | grep -v '^self_' | grep -v '^full_' | xargs -P $(JOBS) -I{} sh -c \
		'if [ -x $(OUT)/device/tb ]; then timeout $(CASE_TIMEOUT) $(OUT)/device/tb --case {} --cases $(abspath $(CASES)) \
			> $(OUT)/results/{}.txt 2>&1; \
		 else echo "case {}: failed (not run, the design did not build, see $(OUT)/device/build.log)" \
			> $(OUT)/results/{}.txt; fi; true'
	@for name in $(SILICON_CASES); do \
		if [ -x $(OUT)/silicon/tb ]; then timeout $(CASE_TIMEOUT) $(OUT)/silicon/tb --case $$name --cases $(abspath $(CASES)) 2>&1 \
			| sed "s/^case $$name:/case silicon_$$name:/" > $(OUT)/results/silicon_$$name.txt; \
		 else echo "case silicon_$$name: failed (not run, the silicon variant did not build, see $(OUT)/silicon/build.log)" \
			> $(OUT)/results/silicon_$$name.txt; fi; done
	@./summary.sh $(OUT)/results

# One case on this build's device testbench. With EXPECT=mismatch it passes only
# when the case ran against the model at another range than the design's and its
# first failure is a record that differs from the model, which an R2-only case
# must give on an R1 build.
CASE ?= generated_static_256x64
EXPECT ?= pass
one: $(OUT)/device/tb
	@mkdir -p $(OUT)/one && rm -f $(OUT)/one/$(CASE).txt
	@if [ -x $(OUT)/device/tb ]; then timeout $(CASE_TIMEOUT) $(OUT)/device/tb --case $(CASE) --cases $(abspath $(CASES)) \
		> $(OUT)/one/$(CASE).txt 2>&1; \
	 else echo "case $(CASE): failed (not run, the design did not build, see $(OUT)/device/build.log)" \
		> $(OUT)/one/$(CASE).txt; fi; true
	@grep -E '^  [^ ]' $(OUT)/one/$(CASE).txt | head -9; grep '^case ' $(OUT)/one/$(CASE).txt || true
ifeq ($(EXPECT),pass)
	@grep -q '^case $(CASE): passed' $(OUT)/one/$(CASE).txt
else ifeq ($(EXPECT),mismatch)
	@grep -q '^case $(CASE): failed' $(OUT)/one/$(CASE).txt && \
		grep -q 'checked against the model at R[12], the design is built for R[12]' $(OUT)/one/$(CASE).txt && \
		grep -m1 -E '^  [0-9.]+ us: ' $(OUT)/one/$(CASE).txt | grep -q 'the model gives' && \
		echo "case $(CASE): records differ from the model as expected on this R$(SEARCH_RELEASE) build"
else
	$(error EXPECT must be pass or mismatch)
endif

# one case on a netlist: NETLIST_FILES lists the netlist and the simulation
# models of its cells, and the top module must be paff_top
smoke: $(MODEL_LIBRARY)
	@mkdir -p $(OUT)/netlist && rm -f $(OUT)/netlist/tb
	$(call verilate,paff_top,$(OUT)/netlist,$(abspath $(NETLIST_FILES)))
	timeout $(CASE_TIMEOUT) $(OUT)/netlist/tb --case $(SMOKE_CASE) --cases $(abspath $(CASES)) \
		> $(OUT)/netlist/result.txt 2>&1; cat $(OUT)/netlist/result.txt
	@mkdir -p $(OUT)/netlist/results && cp $(OUT)/netlist/result.txt $(OUT)/netlist/results/
	@./summary.sh $(OUT)/netlist/results

# The serve mode of the device testbench built before, on one generated sequence, then
# the same client against a planted SDRAM model error and a malformed reply, which it must
# both report as failures.
SERVE_SEQUENCE ?= $(CASES)/static_256x64
serve-smoke:
	python3 serve_smoke.py --tb $(OUT)/device/tb --sequence $(abspath $(SERVE_SEQUENCE))
	python3 serve_smoke.py --self-test --tb $(OUT)/device/tb --sequence $(abspath $(SERVE_SEQUENCE))

clean:
	rm -rf $(OUT)
