APB_REGS_RTL := rtl/cdfa_sync.sv rtl/cdfa_reset_sync.sv rtl/cdfa_apb_regs.sv
APB_REGS_BUILD ?= build/unit/apb_regs
APB_REGS_SEED ?=

# with the raised error limit a failing run still exits with status 0, so its verdict line decides
.PHONY: unit-apb-regs
unit-apb-regs: $(APB_REGS_BUILD)/Vcdfa_apb_regs_tb
	$(APB_REGS_BUILD)/Vcdfa_apb_regs_tb +verilator+error+limit+20 $(if $(APB_REGS_SEED),+seed=$(APB_REGS_SEED)) | tee $(APB_REGS_BUILD)/run.log
	grep -q '^BENCH PASS' $(APB_REGS_BUILD)/run.log

$(APB_REGS_BUILD)/Vcdfa_apb_regs_tb: $(APB_REGS_RTL) tb/unit/cdfa_apb_regs_tb.sv
	mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2 \
	  --top-module cdfa_apb_regs_tb -Mdir $(APB_REGS_BUILD) $(APB_REGS_RTL) tb/unit/cdfa_apb_regs_tb.sv
