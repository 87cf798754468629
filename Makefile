# heifer-oga build and test

SHELL := /bin/bash
BUILD := build
RTL := $(sort $(wildcard rtl/*.v))
PRIMS := tb/sim/ecp5_prims.v
LPF := constraints/heifer_oga.lpf
TOP := heifer_oga_top
SESSIONS ?= 560
SEED ?= 1
SEEDS ?= 1 2 3 4

# TXC in phase with the data (0, the PHY adds its transmit delay) or a quarter period late (90)
EXPORT_TXC_PHASE ?= 0
ifeq ($(filter 0 90,$(EXPORT_TXC_PHASE)),)
$(error EXPORT_TXC_PHASE must be 0 or 90, not $(EXPORT_TXC_PHASE))
endif
export EXPORT_TXC_PHASE
VARIANT := $(if $(filter 90,$(EXPORT_TXC_PHASE)),_txc90)
STAGE := python3 scripts/stage.py
JOBS ?= 4
COVERAGE_MIN ?= 90
export TMPDIR := /tmp

NEXTPNR_DEVICE := --85k --package CABGA554 --speed 7

TEST_STAGES := lint pins test-pins test-flow host-test unit coverage four-state bram-halves synth pack faults host-tb

.PHONY: pnr-560 long help test test-stages test-flow lint pins pinout test-pins unit tb coverage coverage-doc four-state bram-halves gate routed-sim synth pack pnr seeds bit model results clean

help:
	@echo "make test     lint, pin check, host tool tests, unit tests, top-level testbench with line coverage,"
	@echo "              four-state run, block RAM halves from a routed tap FIFO, synthesis and packing, the host"
	@echo "              tools against top-level captures and driving a top-level case (CI)"
	@echo "make gate     four cases of the top-level testbench on the synthesized netlist"
	@echo "make routed-sim  smoke and line_rate on nextpnr's routed netlist of seed SEED (ROUTED_JSON to name"
	@echo "              another); ROUTED_PLANT=iddr_swap plants a fault that both cases must catch"
	@echo "make model    Murphi models of the merge and the book pipeline"
	@echo "make pnr      full place and route of one seed (SEED=1) and the bitstream"
	@echo "make seeds    place and route SEEDS side by side, each stopped after PNR_LIMIT seconds (6000)"
	@echo "make results  everything above from a clean checkout"

test:
	bash scripts/run_stages.sh $(TEST_STAGES)

# the stages of make test, for .ci/run
test-stages:
	@echo $(TEST_STAGES)

# lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Irtl scripts/lint.vlt $(PRIMS) $(RTL) --top-module $(TOP) -GSESSIONS=$(SESSIONS) $(if $(VARIANT),+define+EXPORT_TXC_PHASE_90)
	@echo "lint: passed"

# pins
pins:
	python3 scripts/check_pins.py $(LPF) --ports rtl/$(TOP).v --pinout doc/pinout.rst --release constraints/release-1.0.pins

# pinout for the board layout, written from the LPF
pinout:
	python3 scripts/pinout.py --lpf $(LPF) --ports rtl/$(TOP).v --output doc/pinout.rst

test-pins:
	bash scripts/test_check_pins.sh

# unit testbenches
unit:
	SESSIONS=$(SESSIONS) bash scripts/run_unit_tests.sh

# top-level testbench
tb:
	bash tb/top/run.sh --sessions $(SESSIONS)

# top-level testbench built with line coverage, and the coverage of rtl/*.v
coverage:
	bash tb/top/run.sh --coverage --jobs $(JOBS) --sessions $(SESSIONS); status=$$?; \
	python3 scripts/coverage.py --cases tests/cases/top --reasons scripts/coverage_reasons.txt $(if $(COVERAGE_MIN),--min $(COVERAGE_MIN)) || status=1; \
	bash scripts/test_coverage.sh || status=1; \
	exit $$status

# rewrite the coverage part of doc/verification.rst from the last coverage run
coverage-doc:
	python3 scripts/coverage.py --cases tests/cases/top --reasons scripts/coverage_reasons.txt --doc doc/verification.rst

# four-state run of the top level after reset
four-state:
	bash scripts/four_state.sh

# one tap FIFO placed, routed and simulated from nextpnr's netlist, for the halves of its block RAMs
bram-halves:
	bash scripts/bram_halves.sh

# top-level cases on the synthesized netlist, outside make test
gate:
	SESSIONS=$(SESSIONS) bash scripts/gate_smoke.sh

# top-level cases on nextpnr's routed netlist of the image, outside make test
routed-sim:
	SESSIONS=$(SESSIONS) SEED=$(SEED) bash scripts/routed_sim.sh

# synthesis, stamped with the commit and whether the tree differs from it
SOURCE_COMMIT ?= $(shell git rev-parse --verify HEAD 2>/dev/null)
SOURCE_DIRTY ?= $(shell git status --porcelain 2>/dev/null | grep -q . && echo 1 || echo 0)

$(BUILD)/synth:
	mkdir -p $@

synth: | $(BUILD)/synth
	@[ -n "$(SOURCE_COMMIT)" ] || { echo "synth: no commit, because git or the repository is missing"; exit 1; }
	$(STAGE) synth-$(SESSIONS)$(VARIANT) --inputs $(RTL) scripts/synth.tcl VERSION --outputs $(BUILD)/synth/$(TOP)_$(SESSIONS)$(VARIANT).json -- \
	  env SESSIONS=$(SESSIONS) EXPORT_TXC_PHASE=$(EXPORT_TXC_PHASE) OUT=$(BUILD)/synth/$(TOP)_$(SESSIONS)$(VARIANT).json SOURCE_COMMIT=$(SOURCE_COMMIT) SOURCE_DIRTY=$(SOURCE_DIRTY) \
	  bash -c 'yosys -c scripts/synth.tcl > $(BUILD)/synth/yosys_$(SESSIONS)$(VARIANT).log 2>&1; status=$$?; tail -60 $(BUILD)/synth/yosys_$(SESSIONS)$(VARIANT).log | grep -E "Number of cells|TRELLIS|DP16KD|LUT4|EHXPLLL|ERROR|Error" ; exit $$status'

# packing for the device
pack: synth
	$(STAGE) pack-$(SESSIONS)$(VARIANT) --inputs $(BUILD)/synth/$(TOP)_$(SESSIONS)$(VARIANT).json $(LPF) --outputs $(BUILD)/pack/pack_$(SESSIONS)$(VARIANT).log -- \
	  bash -c 'mkdir -p $(BUILD)/pack && nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(BUILD)/synth/$(TOP)_$(SESSIONS)$(VARIANT).json --lpf $(LPF) --pack-only --log $(BUILD)/pack/pack_$(SESSIONS)$(VARIANT).log > /dev/null 2>&1 || { tail -20 $(BUILD)/pack/pack_$(SESSIONS)$(VARIANT).log; exit 1; }; grep -A40 "Device utilisation" $(BUILD)/pack/pack_$(SESSIONS)$(VARIANT).log | head -40'

# place and route, one seed
pnr: synth
	bash scripts/pnr.sh $(SEED) $(SESSIONS)

# side by side, two threads each; fails when any seed fails or passes PNR_LIMIT seconds (scripts/pnr.sh, 6000 unless set)
PNR_THREADS ?= 2
seeds: synth
	pids=(); for seed in $(SEEDS); do PNR_THREADS=$(PNR_THREADS) bash scripts/pnr.sh $$seed $(SESSIONS) \
	  > $(BUILD)/pnr_seed$$seed.out 2>&1 & pids+=($$!); done; \
	status=0; for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	for seed in $(SEEDS); do tail -5 $(BUILD)/pnr_seed$$seed.out; done; \
	for seed in $(SEEDS); do grep -h "FAILED, time limit" $(BUILD)/pnr_seed$$seed.out | sed 's/^pnr:/seeds:/'; done; \
	[ $$status -eq 0 ] && echo "seeds: every seed of $(SEEDS) passed" || { echo "seeds: FAILED, a seed of $(SEEDS) failed"; exit 1; }

# time limit of place and route on a small design, outside make test
.PHONY: test-pnr-limit
test-pnr-limit:
	bash scripts/test_pnr_limit.sh

# bitstream of the committed seed
bit: pnr
	@ls -l $(BUILD)/pnr/s$(SESSIONS)_seed$(SEED)/$(TOP).bit

# protocol models
model:
	bash models/run_models.sh

# alias of make pnr SESSIONS=560, the released image
pnr-560:
	$(MAKE) pnr SESSIONS=560 SEED=$(SEED)

# testbench runs outside CI: the long cases and the case at the true one-second interval
long:
	bash tb/top/run.sh --long --sessions $(SESSIONS)
	bash tb/top/run_second.sh --sessions $(SESSIONS)

# every result from the committed files: the true-second case beside the other steps,
# which run in turn (scripts/results.sh; summary in build/results/summary.txt)
results:
	SESSIONS=$(SESSIONS) bash scripts/results.sh

clean:
	rm -rf $(BUILD)/*

# flow checks on good and bad inputs, then the reset reach of the design
test-flow:
	bash scripts/test_flow_checks.sh; status=$$?; \
	$(MAKE) --no-print-directory reset-reach || status=1; \
	exit $$status

# registers loaded across each asynchronous reset, against doc/clocks.rst
.PHONY: reset-reach
reset-reach:
	mkdir -p $(BUILD)/reset_reach
	python3 scripts/reset_reach.py --yosys scripts/reset_reach.tcl --json $(BUILD)/reset_reach/$(TOP)_16.json --clocks doc/clocks.rst

# utilisation by unit from a synthesis with the hierarchy kept, outside make test
.PHONY: utilisation
utilisation: pack
	mkdir -p $(BUILD)/utilisation
	SESSIONS=$(SESSIONS) OUT=$(BUILD)/utilisation/$(TOP)_$(SESSIONS).json yosys -c scripts/unit_utilisation.tcl > $(BUILD)/utilisation/yosys_$(SESSIONS).log 2>&1 || { tail -20 $(BUILD)/utilisation/yosys_$(SESSIONS).log; exit 1; }
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(BUILD)/utilisation/$(TOP)_$(SESSIONS).json --lpf $(LPF) --pack-only --log $(BUILD)/utilisation/pack_$(SESSIONS).log > /dev/null 2>&1 || { tail -20 $(BUILD)/utilisation/pack_$(SESSIONS).log; exit 1; }
	python3 scripts/unit_utilisation.py --stat $(BUILD)/utilisation/yosys_$(SESSIONS).log --json $(BUILD)/utilisation/$(TOP)_$(SESSIONS).json \
	  --pack-log $(BUILD)/utilisation/pack_$(SESSIONS).log --flat-stat $(BUILD)/synth/$(TOP)_$(SESSIONS)_stat.txt --flat-pack-log $(BUILD)/pack/pack_$(SESSIONS).log \
	  --run "make utilisation, $(SESSIONS) sessions, commit $(shell git describe --always --dirty 2>/dev/null || echo unknown)" --out $(BUILD)/utilisation/table.md

# host tools: encoder and decoder, client, register map check, flash update on a model, low-rate capture
.PHONY: host-test
host-test:
	python3 host/tests/run.py

# hoga decode of top-level captures against the comparator's expected records, and hoga driving a
# top-level case through the harness's UDP bridge
CAPTURE_CASES ?= line_rate loss_causes time_first_lock folding time_holdover_pps event_time_run event_time_core_reset \
  event_time_first_lock
.PHONY: host-tb
host-tb:
	bash tb/top/run.sh --folder tb_host --capture --jobs $(JOBS) --sessions $(SESSIONS) $(addprefix --case ,$(CAPTURE_CASES)); status=$$?; \
	python3 host/tests/compare_tb_capture.py --folder $(BUILD)/tb_host/capture --across time_first_lock --across event_time_first_lock \
	  --plant line_rate --plant-event event_time_run $(CAPTURE_CASES) || status=1; \
	python3 host/tests/tb_client.py --sessions $(SESSIONS) --harness $(BUILD)/tb_host/obj/tb_harness || status=1; \
	exit $$status

# capture at the full batch rate on the loopback interface, outside make test
.PHONY: host-capture-test
host-capture-test:
	python3 host/tests/capture_full_rate.py

# planted faults: the tool's own tests, then every row of the table
.PHONY: faults
faults:
	bash scripts/test_plant_faults.sh
	python3 scripts/plant_faults.py run --table tests/cases/faults/planted.tsv --jobs 4
