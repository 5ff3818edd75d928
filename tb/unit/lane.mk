LANE_RTL := rtl/cdfa_pkg.sv rtl/cdfa_clock_gate.sv rtl/cdfa_lane_coder.sv rtl/cdfa_lane_bytes.sv rtl/cdfa_lane_cache.sv rtl/cdfa_lane.sv
LANE_BUILD ?= build/unit/lane
LANE_CELLS = $(LANE_BUILD)/asap7_seq_lvt.v

.PHONY: unit-lane
unit-lane: $(LANE_BUILD)/Vcdfa_lane_tb
	$(LANE_BUILD)/Vcdfa_lane_tb +verilator+error+limit+20

# the ways' clock gates need the kit's gate model, which comes only as RVT, so a copy takes the LVT name
$(LANE_CELLS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(LANE_BUILD)/Vcdfa_lane_tb: $(LANE_RTL) tb/unit/cdfa_lane_tb.sv $(LANE_CELLS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SIDEEFFECT -Wno-SPECIFYIGN -j 2 \
	  --top-module cdfa_lane_tb -Mdir $(LANE_BUILD) $(LANE_RTL) tb/unit/cdfa_lane_tb.sv $(LANE_CELLS)
