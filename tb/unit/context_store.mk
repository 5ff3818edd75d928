CONTEXT_STORE_RTL := rtl/cdfa_pkg.sv rtl/cdfa_clock_gate.sv rtl/cdfa_skid_buffer.sv rtl/cdfa_axi_manager.sv rtl/cdfa_context_store.sv
CONTEXT_STORE_BUILD ?= build/unit/context_store
CONTEXT_STORE_CELLS = $(CONTEXT_STORE_BUILD)/asap7_seq_lvt.v

# the bench ends with $finish whatever its result, so its verdict line decides
.PHONY: unit-context-store
unit-context-store: $(CONTEXT_STORE_BUILD)/Vcdfa_context_store_tb
	$(CONTEXT_STORE_BUILD)/Vcdfa_context_store_tb +verilator+error+limit+20 | tee $(CONTEXT_STORE_BUILD)/run.log
	grep -q '^BENCH PASS' $(CONTEXT_STORE_BUILD)/run.log

# the clock gates need the kit's gate model, which comes only as RVT, so a copy takes the LVT name
$(CONTEXT_STORE_CELLS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CONTEXT_STORE_BUILD)/Vcdfa_context_store_tb: $(CONTEXT_STORE_RTL) tb/unit/cdfa_context_store_tb.sv $(CONTEXT_STORE_CELLS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SIDEEFFECT -Wno-SPECIFYIGN -j 2 \
	  --top-module cdfa_context_store_tb -Mdir $(CONTEXT_STORE_BUILD) $(CONTEXT_STORE_RTL) tb/unit/cdfa_context_store_tb.sv $(CONTEXT_STORE_CELLS)
