# search range of the build: R2 (release 2) by default, R1 (release 1) into a build folder of its own
RANGE ?= R2
ifeq ($(RANGE),R2)
SEARCH_RELEASE = 2
BUILD ?= build
else ifeq ($(RANGE),R1)
SEARCH_RELEASE = 1
BUILD ?= build/r1
else
$(error RANGE must be R1 or R2)
endif
export RANGE

# make seeds routes SEED and OTHER_SEEDS side by side; SEEDS8=1 takes seeds 1 to 8, SEED_JOBS limits how
# many run at a time, and ALL_SEEDS_MUST_MEET=1 fails on any seed that misses a check
SEED ?= 1
ifeq ($(SEEDS8),1)
OTHER_SEEDS ?= 2 3 4 5 6 7 8
endif
OTHER_SEEDS ?= 2 3 4
ALL_SEEDS_MUST_MEET ?= 0
SEED_JOBS ?=
JOBS ?= 3
STAGE = python3 flow/stage.py

DESIGN_LISTS = rtl/design.f rtl/board.f rtl/silicon.f

.PHONY: test docs checks lane-range cells units unit-lane unit-lane-r1 growth tb-r1 unit-search unit-host unit-memory host-test host-test-long lint fourstate netlist-smoke coverage model-test cases tb-build tb synth pack pins faults model pnr seeds ooc full bitstream release clean

# continuous integration, the longest targets first
test: synth tb-build tb host-test tb-r1 pack unit-memory unit-lane unit-lane-r1 fourstate docs checks lint lane-range cells units host-unit model-test cases pins faults

docs:
	python3 tools/check_docs.py doc/specification.rst doc/interface.rst doc/design_review.rst doc/pinplan.rst doc/board.rst doc/bringup.rst doc/signoff.rst doc/silicon.rst doc/host.rst

checks:
	tests/checks/run.sh $(BUILD)/checks

# the lane block and its units alone, with their defaults, against every lane of paff_top
lane-range:
	python3 tools/lane_range.py --out $(BUILD)/lane-range

units: unit-lane unit-search unit-host unit-memory

unit-lane: model-test
	$(MAKE) -C tests/unit/lane all

# the first release's range, kept building
unit-lane-r1: model-test
	$(MAKE) -C tests/unit/lane all RANGE=R1

unit-search: model-test
	$(MAKE) -C tests/unit/search run

unit-host:
	$(MAKE) -C tests/unit/host run

# the host program's own tests, against a stand-in of the simulated device
.PHONY: host-unit
host-unit: model-test
	FAKE_MODEL=$(abspath $(BUILD))/model/paff_model python3 -m unittest discover -s host/tests -t host/tests

unit-memory:
	bash tests/unit/mem/run.sh $(BUILD)/mem/unit

cells:
	sh tests/cells/run.sh

# the host program against the simulated device (the testbench binary's serve mode)
HOST_PROGRAM ?= host/paff-host
HOST_TB ?= $(BUILD)/tb/device/tb
HOST_JOBS ?= 2
HOST_ENV = PAFF_HOST_PROGRAM=$(HOST_PROGRAM) PAFF_HOST_TB=$(HOST_TB) PAFF_HOST_CASES=$(BUILD)/cases \
	PAFF_HOST_MODEL=$(BUILD)/model/paff_model PAFF_HOST_WORK=$(BUILD)/host-test

host-test: cases tb-build
	$(HOST_ENV) python3 tests/host/run.py --jobs $(HOST_JOBS)

# the planted faults that the suite must catch
host-test-long: cases
	$(HOST_ENV) python3 tests/host/run.py --jobs $(HOST_JOBS) --plants

lint:
	flow/lint.sh $(BUILD)/lint

model-test:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model test

cases: model-test
	python3 tools/seqgen.py --all-short --out $(BUILD)/cases

# the testbenches build while the model is tested and the cases generated
tb-build:
	$(MAKE) -C tests/tb BUILD=$(abspath $(BUILD))/tb build

tb: cases tb-build
	$(MAKE) -C tests/tb BUILD=$(abspath $(BUILD))/tb run-built

# the first release's range on the device testbench: a case that passes, and an R2-only
# case that must fail against the model at R2
tb-r1: cases
	$(MAKE) -C tests/tb RANGE=R1 BUILD=$(abspath $(BUILD))/r1/tb CASES=$(abspath $(BUILD))/cases BUILD_JOBS=4 \
		one CASE=generated_vertical_256x64
	$(MAKE) -C tests/tb RANGE=R1 BUILD=$(abspath $(BUILD))/r1/tb CASES=$(abspath $(BUILD))/cases BUILD_JOBS=4 \
		one CASE=generated_r2_fields_256x64 EXPECT=mismatch

synth:
	mkdir -p $(BUILD)/synth
	$(STAGE) --stamp $(BUILD)/synth/stamp --inputs @rtl/board.f flow/synth.tcl -- \
		env BUILD=$(BUILD) PARAMETERS="-G SEARCH_RELEASE=$(SEARCH_RELEASE)" yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	python3 flow/utilization.py $(BUILD)/synth/yosys.log
	python3 tools/crossings.py --netlist $(BUILD)/synth/paff_top.json
	python3 tools/clock_plan.py --netlist $(BUILD)/synth/paff_top.json
	python3 tools/reset_tree.py --netlist $(BUILD)/synth/paff_top.json --direct-only clock_reset.memory_reset_sync \
		--may-drive clock_reset.monitor --expect-kept 14 > $(BUILD)/synth/reset_tree.txt; \
		status=$$?; grep '^reset tree' $(BUILD)/synth/reset_tree.txt; exit $$status
	python3 flow/carry_trim.py $(BUILD)/synth/paff_top.json $(BUILD)/synth/paff_top.trimmed.json

pack: synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/synth/paff_top.trimmed.json \
		--lpf constraints/paff.lpf --pack-only --log $(BUILD)/synth/pack.log
	python3 flow/check_pack.py $(BUILD)/synth/pack.log

pins:
	python3 tools/pinplan.py --check constraints/paff.lpf

faults:
	python3 tools/faults.py --check --build $(BUILD)/faults

# outside continuous integration
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C models BUILD=$(abspath $(BUILD))/models

pnr: synth
	flow/pnr.sh $(BUILD) $(SEED)

seeds: synth
	ALL_SEEDS_MUST_MEET=$(ALL_SEEDS_MUST_MEET) SEED_JOBS=$(SEED_JOBS) flow/seeds.sh $(BUILD) $(SEED) $(OTHER_SEEDS)

ooc:
	flow/ooc.sh $(BUILD)/ooc $(UNIT)

fourstate:
	sh tests/fourstate/run.sh

netlist-smoke: cases synth
	sh tests/netlist/run.sh $(BUILD)/synth/paff_top.json

coverage: cases
	sh tests/coverage/run.sh

full: cases
	sh tests/full/run.sh $(BUILD)/full

# growth of each lane's search unit from R1 to R2, both synthesized and placed on the committed seed
growth:
	python3 tools/growth.py --r1-netlist build/r1/synth/paff_top.json --r1-placed build/r1/pnr/seed$(SEED)/routed.json \
		--r2-netlist build/synth/paff_top.json --r2-placed build/pnr/seed$(SEED)/routed.json

# the committed seed's routed configuration, packed
bitstream:
	@test -s $(BUILD)/pnr/seed$(SEED)/paff_top.config || \
		{ echo "bitstream: no routed configuration in $(BUILD)/pnr/seed$(SEED) (make pnr or make seeds first)"; exit 1; }
	@grep -qx "seed $(SEED) met every check, .*" $(BUILD)/pnr/seed$(SEED)/result.txt 2>/dev/null || \
		{ echo "bitstream: seed $(SEED) did not meet every check ($$(cat $(BUILD)/pnr/seed$(SEED)/result.txt 2>/dev/null || echo no result))"; exit 1; }
	mkdir -p $(BUILD)/bitstream
	ecppack --input $(BUILD)/pnr/seed$(SEED)/paff_top.config --bit $(BUILD)/bitstream/paff_top.bit
	@echo "bitstream: $(BUILD)/bitstream/paff_top.bit from seed $(SEED), $$(stat -c %s $(BUILD)/bitstream/paff_top.bit) bytes," \
		"sha256 $$(sha256sum $(BUILD)/bitstream/paff_top.bit | cut -d ' ' -f 1)"

# every release step, from a clean checkout with an empty build folder, for the release
# that RELEASE names, or else the changelog's newest heading
release:
	RELEASE=$(RELEASE) flow/release.sh $(BUILD) $(SEED)

clean:
	rm -rf $(BUILD)/*
