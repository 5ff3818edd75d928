include tools/tools.mk

TOP := cdfa
BUILD ?= build/cdfa
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
TECH_LEF := build/platform/asap7_tech_7m.lef
RTL_FILES := rtl/cdfa_pkg.sv $(filter-out rtl/cdfa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_LIST ?= $(BUILD)/synth/files.f
SDC_FUNC := constraints/cdfa_func.sdc
SDC_FILES := $(SDC_FUNC) constraints/cdfa_shift.sdc constraints/cdfa_common.sdc
LOGS := $(BUILD)/logs
IMAGE := doc/images/placed.png

LAYOUT_ENV = CDFA_BUILD=$(BUILD) CDFA_TECH_LEF=$(TECH_LEF) CDFA_PLAN=$(BUILD)/floorplan/plan.tcl \
             CDFA_NETLIST=$(BUILD)/synth/$(TOP).v CDFA_SDC=$(SDC_FUNC)

.PHONY: all tech synth floorplan grid place picture check test early ci clean

all: tech synth floorplan grid place picture check final gds views

tech: $(TECH_LEF)

$(TECH_LEF): scripts/derive_tech_lef.py scripts/check_tech_lef.py
	mkdir -p $(dir $@)
	python3 scripts/derive_tech_lef.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef $@
	python3 scripts/check_tech_lef.py $@

# synthesis
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/files.f: $(RTL_FILES)
	mkdir -p $(dir $@)
	printf '%s\n' $(RTL_FILES) > $@

$(BUILD)/synth/$(TOP).v: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILES)
	mkdir -p $(dir $@) $(LOGS)
	$(SYNTH) $(TOP) $(RTL_LIST) $(SDC_FUNC) $(dir $@) > $(LOGS)/synth.log 2>&1

# floorplan, macros, pins, scan flops and taps; the outline stays as fixed at RTL freeze,
# whatever later netlists measure
PLAN_ARGS ?= --cell-area 18394.4

floorplan: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/floorplan/plan.tcl: $(BUILD)/synth/$(TOP).v scripts/floorplan.py
	python3 scripts/floorplan.py --netlist $< --lib-dir $(LIB_DIR) --out $(dir $@) $(PLAN_ARGS) > $(LOGS)/plan.log

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/plan.tcl $(TECH_LEF) flow/floorplan.tcl flow/setup.tcl tools/layout_hooks.tcl flow/rc.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1

# power grid
grid: $(BUILD)/grid/$(TOP).odb

$(BUILD)/grid/$(TOP).odb: $(BUILD)/floorplan/$(TOP).odb flow/grid.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/grid.tcl > $(LOGS)/grid.log 2>&1

# global and detailed placement
place: $(BUILD)/place/$(TOP).odb

$(BUILD)/place/$(TOP).odb: $(BUILD)/grid/$(TOP).odb flow/place.tcl $(SDC_FILES)
	$(LAYOUT_ENV) $(LAYOUT) flow/place.tcl > $(LOGS)/place.log 2>&1

picture: $(IMAGE)

$(IMAGE): $(BUILD)/place/$(TOP).odb flow/picture.tcl
	mkdir -p $(dir $@)
	CDFA_TECH_LEF=$(TECH_LEF) CDFA_DEF=$(BUILD)/place/$(TOP).def CDFA_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

check: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def --plan $(BUILD)/floorplan/plan.json \
	    --tech-lef $(TECH_LEF)

test: $(BUILD)/place/$(TOP).odb
	python3 tests/flow/test_tech_lef.py
	python3 tests/flow/test_check_floorplan.py
	python3 tests/flow/test_check_route.py

early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/cdfa.toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/early

# landing checks: the model, the unit benches, the top-level runs in the four-state simulator, sign-off's
# function checks, the flow through routing with its own checks and the early run, and equivalence of the last
# netlist with the RTL
ci:
	python3 model/test_model.py
	$(MAKE) ci-function
	$(MAKE) place check test early
	$(MAKE) final
	$(MAKE) $(VIEWS)/$(TOP)_func_slow.sdc $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_slow.spef
	$(MAKE) test-checks
	python3 scripts/check_route.py --timing $(BUILD)/reports/eco.rpt --drc $(BUILD)/reports/eco_drc.rpt
	$(MAKE) equiv-final

.PHONY: ci-function
ci-function:
	$(MAKE) unit bench-four-state
	signoff run signoff/cdfa.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# whole sign-off of the level, then the project's own checks on the same layout; RECORD=--record renews the
# figures in runs/signoff.csv, outside a release, since the sign-off command compares with the table at a
# release and refuses to write it
SIGNOFF_ARGS ?= -j 4

.PHONY: signoff signoff-run
signoff: tech
	$(MAKE) final gds power_sources
	tail -n +2 signoff/cdfa.power.toml | diff - $(BUILD)/final/power_sources.toml
	$(MAKE) signoff-run
	$(MAKE) -k views check check-vt check-grid check-gds check-chains check-clocks xcheck bench-four-state equiv-final \
	    scan_sim

signoff-run:
	signoff run signoff/cdfa.toml $(SIGNOFF_ARGS) $(RELEASE_ARGS) $(RECORD)

# a release: the same whole run under the release bars, where no item may stand open
.PHONY: release
release:
	$(MAKE) signoff RELEASE_ARGS=--release

clean:
	rm -rf $(BUILD) build/platform

# top-level bench in Verilator, outside the sign-off command
BENCH_DIR := build/bench-run
BENCH_CELLS := $(BENCH_DIR)/asap7_seq_lvt.v
BENCH_FILES = $(RTL_FILES) $(wildcard tb/models/*.sv) $(BENCH_CELLS) $(sort $(wildcard tb/*.sv))

# the platform models only the RVT flavour, so a run-time copy renames its
# sequential cells to the LVT clock gate that the RTL instantiates
$(BENCH_CELLS): $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(BENCH_DIR)/cdfa_tb: $(BENCH_FILES)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module cdfa_tb --timescale 1ns/1ps \
	    -Irtl --Mdir $(BENCH_DIR)/obj -o ../cdfa_tb $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1

.PHONY: bench
bench: $(BENCH_DIR)/cdfa_tb
	python3 scripts/run_bench.py $<

# the same runs in the four-state simulator, from the bench's file list
BENCH4_DIR := build/bench-four-state

.PHONY: bench-four-state
bench-four-state: $(BENCH_FILES)
	mkdir -p $(BENCH4_DIR)
	printf '%s\n' -Irtl -Itb $(filter-out $(BENCH_CELLS),$(BENCH_FILES)) > $(BENCH4_DIR)/files.f
	python3 scripts/run_bench.py --timeout 1200 -- $(BENCH4_COMMAND)

# unit testbenches in Verilator, each with its own build folder under build/unit
include tb/unit/lane.mk tb/unit/histogram.mk tb/unit/context_store.mk tb/unit/cost_engine.mk tb/unit/apb_regs.mk
include tb/rates/rates.mk

.PHONY: unit
unit: unit-lane unit-histogram unit-context-store unit-cost-engine unit-apb-regs

include checks.mk
include flow/backend.mk
include flow/views.mk
