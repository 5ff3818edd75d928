LANE_RTL := rtl/cdfa_pkg.sv rtl/cdfa_lane_coder.sv rtl/cdfa_lane_bytes.sv rtl/cdfa_lane_cache.sv rtl/cdfa_lane.sv
LANE_BUILD ?= build/unit/lane

.PHONY: unit-lane
unit-lane: $(LANE_BUILD)/Vcdfa_lane_tb
	$(LANE_BUILD)/Vcdfa_lane_tb +verilator+error+limit+20

$(LANE_BUILD)/Vcdfa_lane_tb: $(LANE_RTL) tb/unit/cdfa_lane_tb.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SIDEEFFECT -j 2 \
	  --top-module cdfa_lane_tb -Mdir $(LANE_BUILD) $(LANE_RTL) tb/unit/cdfa_lane_tb.sv
