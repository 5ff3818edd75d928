COST_ENGINE_RTL := rtl/cdfa_pkg.sv rtl/cdfa_clock_gate.sv rtl/cdfa_sram_256x128.sv rtl/cdfa_store.sv rtl/cdfa_score_slice.sv rtl/cdfa_cost_engine.sv
COST_ENGINE_BUILD ?= build/unit/cost_engine
COST_ENGINE_CELLS = $(COST_ENGINE_BUILD)/asap7_seq_lvt.v
COST_ENGINE_TB = tb/unit/cdfa_cost_engine_tb.sv tb/models/fakeram_256x128.sv

# one run at size $(1) with plusargs $(2), logged as $(3)
# with the raised error limit a failing run still exits with status 0, so its verdict line decides
cost_engine_run = $(COST_ENGINE_BUILD)/s$(1)/Vcdfa_cost_engine_tb +verilator+error+limit+20 $(2) | tee $(COST_ENGINE_BUILD)/s$(1)/$(3).log \
  && grep -q '^ENGINE PASS' $(COST_ENGINE_BUILD)/s$(1)/$(3).log

.PHONY: unit-cost-engine
unit-cost-engine: $(COST_ENGINE_BUILD)/s8/Vcdfa_cost_engine_tb $(COST_ENGINE_BUILD)/s32/Vcdfa_cost_engine_tb
	$(call cost_engine_run,8,,nominal)
	$(call cost_engine_run,8,+stall,stall)
	$(call cost_engine_run,8,+refuse,refuse)
	$(call cost_engine_run,32,,nominal)
	$(call cost_engine_run,32,+stall,stall)
	$(call cost_engine_run,32,+refuse,refuse)

# the clock gates need the kit's gate model, which comes only as RVT, so a copy takes the LVT name
$(COST_ENGINE_CELLS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(COST_ENGINE_BUILD)/s%/Vcdfa_cost_engine_tb: $(COST_ENGINE_RTL) $(COST_ENGINE_TB) $(COST_ENGINE_CELLS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SIDEEFFECT -Wno-SPECIFYIGN -j 2 \
	  --top-module cdfa_cost_engine_tb -GSCORE_SLICES=$* -Mdir $(dir $@) $(COST_ENGINE_RTL) $(COST_ENGINE_TB) $(COST_ENGINE_CELLS)
