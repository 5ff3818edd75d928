RATES_BUILD ?= build/rates
RATES_CELLS = $(RATES_BUILD)/asap7_seq_lvt.v
RATES_FILES = $(RTL_FILES) tb/models/fakeram_256x128.sv tb/rates/cdfa_rates_tb.sv $(RATES_CELLS)
RATES_SEEDS ?= 1-10
RATES_JOBS ?= 4

# every class and seed at the ports of cdfa, with the figures in $(RATES_BUILD)/rates.txt
.PHONY: rates
rates: $(RATES_BUILD)/Vcdfa_rates_tb
	python3 tb/rates/run_rates.py --binary $< --seeds $(RATES_SEEDS) --jobs $(RATES_JOBS) --out $(RATES_BUILD)

# the clock gates need the kit's gate model, which comes only as RVT, so a copy takes the LVT name
$(RATES_CELLS): $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(RATES_BUILD)/Vcdfa_rates_tb: $(RATES_FILES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SIDEEFFECT -Wno-SPECIFYIGN \
	  -j $(THREADS) --top-module cdfa_rates_tb --timescale 1ns/1ps -Irtl -Mdir $(RATES_BUILD) $(RATES_FILES) \
	  > $(RATES_BUILD)/build.log 2>&1
