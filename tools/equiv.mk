# equivalence of a netlist to the RTL
EQUIV_DIR ?= build/checks/equiv
EQUIV_THREADS ?= 3
EQUIV_WALL_S ?= 3600
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
               INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
               SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
             $(EQUIV_LIB_DIR)/fakeram_256x128.lib
EQUIV_QUOTED_LIBS = $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))
comma := ,

# $(call equiv_run,NAME,NETLIST,REMOVED_OUTPUTS,RTL_FILES,STAGES)
#
# The checker refuses a path through a symbolic link and inputs in its working
# folder, and build/ is a link, so each job runs in the real folder with its
# inputs one level below. The removed outputs (the scan chain ends) leave the
# reference and a copy of the netlist. scan_en is held at 0, because the chains
# change the registers' next state in shift. With two clocks the pulse guard is
# off, so glitches and crossings are left to the crossing check.
#
# The stages that synthesis writes beside its netlist are the hints. Without
# them the whole design ran past 15 minutes, and with them it takes under two.
# A layout netlist takes the stages of the synthesis that it came from.
define equiv_run
	test -f $(2)
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(3)) \
	    -o $(EQUIV_DIR)/$(1)/in/ref.v --findings $(EQUIV_DIR)/$(1)/in/ref.findings $(4) \
	    > $(EQUIV_DIR)/$(1)/ref.log 2>&1
	$(if $(3),sed $(foreach port,$(3),-e '/^module $(TOP) *(/,/);/{/^ *$(port),$$/d;s/\b$(port), *//}' \
	    -e 's/^\(\s*\)output \(\[[0-9:]*\] \)\?$(port);/\1wire \2$(port);/'),cat) $(2) > $(EQUIV_DIR)/$(1)/in/$(TOP).v
	$(foreach port,$(3),! sed -n '/^module $(TOP) *(/,/);/p' $(EQUIV_DIR)/$(1)/in/$(TOP).v | grep -q -w $(port)
	)if [ -d '$(5)' ]; then cp -r $(5) $(EQUIV_DIR)/$(1)/in/stages; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(TOP).v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(EQUIV_QUOTED_LIBS)]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0, presetn: 0}"; \
	  echo "reset_cycles: 16"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  if [ -d $(EQUIV_DIR)/$(1)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/$(1)/job.yaml
	cd $$(realpath $(EQUIV_DIR)/$(1)) && start=$$(date +%s) && \
	    { $(EQUIV) job.yaml > run.log 2>&1; status=$$?; } ; \
	    grep -h "Verdict" equiv.log run.log | tail -1; \
	    echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

# $(call equiv_pair,NAME,GOLDEN_NETLIST,NETLIST,REMOVED_OUTPUTS)
#
# A layout netlist is proved against the synthesized netlist that it came from,
# register by register from the first tick, with no reset assumed. With the
# proof of that netlist against the RTL this closes the chain, and it takes
# seconds where the layout netlist against the RTL took over ten minutes.
define equiv_pair
	test -f $(2)
	test -f $(3)
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(foreach netlist,$(2) $(3),$(if $(4),sed $(foreach port,$(4),-e '/^module $(TOP) *(/,/);/{/^ *$(port),$$/d;s/\b$(port), *//}' \
	    -e 's/^\(\s*\)output \(\[[0-9:]*\] \)\?$(port);/\1wire \2$(port);/'),cat) $(netlist) \
	    > $(EQUIV_DIR)/$(1)/in/$(if $(filter $(2),$(netlist)),golden,candidate).v
	)$(foreach port,$(4),! sed -n '/^module $(TOP) *(/,/);/p' $(EQUIV_DIR)/$(1)/in/golden.v $(EQUIV_DIR)/$(1)/in/candidate.v | grep -q -w $(port)
	){ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(EQUIV_QUOTED_LIBS)]"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/$(1)/job.yaml
	cd $$(realpath $(EQUIV_DIR)/$(1)) && start=$$(date +%s) && \
	    { $(EQUIV) job.yaml > run.log 2>&1; status=$$?; } ; \
	    grep -h "Verdict" equiv.log run.log | tail -1; \
	    echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef
