# four-state reset check of the RTL, from an all-X start
XCHECK_DIR ?= build/checks/xcheck
XCHECK_TOP = cdfa_xcheck_tb
XCHECK_SEED ?= 1
XCHECK_CELLS = $(XCHECK_DIR)/asap7_seq_lvt.v

# the platform models only the RVT flavour, so a run-time copy renames its
# sequential cells to the LVT clock gate that the RTL instantiates
$(XCHECK_CELLS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# $(call xcheck_run,FILE_LIST,LOG)
xcheck_run = $(SIM) -f $(1) -v $(XCHECK_CELLS) -nospecify --top $(XCHECK_TOP) --seed $(XCHECK_SEED) > $(2) 2>&1

# the top-level bench's runs, each given as +test=NAME +period_ns=P behind this command
BENCH4_COMMAND = $(SIM) -f $(BENCH4_DIR)/files.f -v $(BENCH_CELLS) -nospecify --top cdfa_tb --timescale 1ns/1ps \
                 --threads 2 --seed 1
