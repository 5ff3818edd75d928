ifndef SIM
include tools/tools.mk
endif
include tools/xcheck.mk
include tools/equiv.mk

TOP ?= cdfa
BUILD ?= build/cdfa
TECH_LEF ?= build/platform/asap7_tech_7m.lef
CHECK_RTL = rtl/cdfa_pkg.sv $(filter-out rtl/cdfa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_NETLIST ?= $(BUILD)/synth/$(TOP).v
CHECK_DEF ?= $(BUILD)/place/$(TOP).def
CHECK_GDS ?= $(BUILD)/final/$(TOP).gds
CHECK_CTS_DB ?= $(BUILD)/cts/$(TOP).odb
CHECK_FINAL_NETLIST ?= $(BUILD)/final/$(TOP).v
CHECK_CHAINS ?= $(BUILD)/scan/chains.txt
EQUIV_STAGES ?= $(dir $(CHECK_NETLIST))stages
CLOCK_REPORT ?= build/checks/clocks/port_clocks.rpt

.PHONY: check-vt check-grid check-gds check-chains check-clocks xcheck equiv equiv-final test-checks

check-vt:
	python3 scripts/check_vt_mix.py $(CHECK_NETLIST)
	python3 scripts/check_vt_mix.py $(CHECK_DEF)

check-grid:
	python3 scripts/check_grid_share.py --def $(CHECK_DEF) --tech-lef $(TECH_LEF)

check-gds:
	$(PYTHON_EXE) scripts/check_gds_layers.py $(CHECK_GDS)

# chain count, length and clocks, traced in the final netlist
check-chains:
	python3 scripts/check_chains.py --netlist $(CHECK_FINAL_NETLIST) --chains $(CHECK_CHAINS)

# insertion and spread at the port registers, on the database after the clock tree
check-clocks:
	test -f $(CHECK_CTS_DB)
	mkdir -p $(dir $(CLOCK_REPORT))
	rm -f $(CLOCK_REPORT)
	CDFA_BUILD=$(BUILD) CDFA_TECH_LEF=$(TECH_LEF) CDFA_DB=$(CHECK_CTS_DB) CDFA_SDC=constraints/cdfa_func.sdc \
	    CDFA_REPORT=$(CLOCK_REPORT) $(LAYOUT) scripts/report_port_clocks.tcl > $(dir $(CLOCK_REPORT))layout.log 2>&1
	cat $(CLOCK_REPORT)
	grep -q '^misses 0$$' $(CLOCK_REPORT)

# no control output unknown after both resets and the histogram clear
xcheck: $(XCHECK_CELLS)
	printf '%s\n' $(CHECK_RTL) tb/models/fakeram_256x128.sv tb/xcheck/cdfa_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(call xcheck_run,$(XCHECK_DIR)/files.f,$(XCHECK_DIR)/run.log); status=$$?; \
	    grep -o -E '[a-z_]+ is [xz01]+ after reset' $(XCHECK_DIR)/run.log | sort | uniq -c; \
	    grep -E 'XCHECK|samples' $(XCHECK_DIR)/run.log; exit $$status

equiv:
	$(call equiv_run,synth,$(CHECK_NETLIST),,$(CHECK_RTL),$(EQUIV_STAGES))

equiv-final: equiv
	$(call equiv_pair,final,$(CHECK_NETLIST),$(CHECK_FINAL_NETLIST),scan_out)

test-checks:
	python3 tests/checks/run.py
