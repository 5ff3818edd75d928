HISTOGRAM_RTL := rtl/cdfa_pkg.sv rtl/cdfa_clock_gate.sv rtl/cdfa_token_in.sv rtl/cdfa_context_map.sv rtl/cdfa_histogram.sv
HISTOGRAM_BUILD ?= build/unit/histogram
HISTOGRAM_CELLS = $(HISTOGRAM_BUILD)/asap7_seq_lvt.v
HISTOGRAM_RUNS ?= random rates saturate refused
HISTOGRAM_SEED ?=

# the bench ends with $finish whatever its result, so the verdict line of each run decides
.PHONY: unit-histogram
unit-histogram: $(HISTOGRAM_BUILD)/Vcdfa_histogram_tb
	for run in $(HISTOGRAM_RUNS); do \
	  $(HISTOGRAM_BUILD)/Vcdfa_histogram_tb +verilator+error+limit+20 +test=$$run $(if $(HISTOGRAM_SEED),+seed=$(HISTOGRAM_SEED)) \
	    | tee $(HISTOGRAM_BUILD)/$$run.log; \
	  grep -q '^BENCH PASS' $(HISTOGRAM_BUILD)/$$run.log || exit 1; \
	done

# the count gates need the kit's gate model, which comes only as RVT, so a copy takes the LVT name
$(HISTOGRAM_CELLS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(HISTOGRAM_BUILD)/Vcdfa_histogram_tb: $(HISTOGRAM_RTL) tb/unit/cdfa_histogram_tb.sv $(HISTOGRAM_CELLS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SIDEEFFECT -Wno-SPECIFYIGN -j 2 \
	  --top-module cdfa_histogram_tb -Mdir $(HISTOGRAM_BUILD) $(HISTOGRAM_RTL) tb/unit/cdfa_histogram_tb.sv $(HISTOGRAM_CELLS)
