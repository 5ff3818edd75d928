# hand-off views: GDS, netlists, LEF abstract, Liberty and SPEF at each corner, and each mode's SDC at each corner
VIEWS := $(BUILD)/views
VIEW_CHECKS := $(BUILD)/views_check
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
MODEL_SDC := $(BUILD)/views_model/$(TOP)_func.sdc
VIEW_INPUTS := $(BUILD)/final/$(TOP).odb flow/views.tcl flow/corner.tcl flow/setup.tcl tools/layout_hooks.tcl $(MODEL_SDC)
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_physical.v $(VIEWS)/$(TOP).lef $(VIEW_SPEF) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) \
              $(foreach case,$(VIEW_CASES),$(VIEWS)/$(TOP)_$(case).sdc)
VIEW_TABLES := $(foreach case,$(VIEW_CASES),$(VIEW_CHECKS)/own_$(case).ports $(VIEW_CHECKS)/handoff_$(case).ports) \
               $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/flat_$(corner).ports $(VIEW_CHECKS)/model_$(corner).ports)

.PHONY: views check-handoff-sdc

views: $(VIEW_FILES) $(VIEW_TABLES)
	python3 scripts/check_views.py --netlist $(VIEWS)/$(TOP).v --physical $(VIEWS)/$(TOP)_physical.v --top $(TOP) \
	    --lef $(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),--lib $(VIEWS)/$(TOP)_$(corner).lib) \
	    --tables $(VIEW_CHECKS) $(addprefix --case ,$(VIEW_CASES))

# the merged GDS, checked for shapes above M7 before it joins the views
$(VIEWS)/$(TOP).gds: $(BUILD)/final/$(TOP).gds scripts/check_gds_layers.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/check_gds_layers.py $<
	cp $< $@

# the models are written without the port drivers, which would add the clock port's driver to every arc
$(MODEL_SDC): constraints/$(TOP)_func.sdc constraints/cdfa_common.sdc
	mkdir -p $(dir $@)
	sed -e '\|^source constraints/cdfa_common.sdc|{r constraints/cdfa_common.sdc' -e 'd}' $< | sed '/^set_driving_cell/d' > $@

# one session a corner, so that no corner's clock-to-output leaks into another's view
VIEW_ENV = CDFA_BUILD=$(BUILD) CDFA_TECH_LEF=$(TECH_LEF) CDFA_VIEWS=$(VIEWS) CDFA_VIEWS_SDC=$(MODEL_SDC) \
           CDFA_VIEW_CHECKS=$(VIEW_CHECKS)

$(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_slow.spef &: $(VIEW_INPUTS)
	mkdir -p $(LOGS)
	$(VIEW_ENV) CDFA_CORNER=slow $(LAYOUT) flow/views.tcl > $(LOGS)/views_slow.log 2>&1

$(VIEWS)/$(TOP)_typical.lib $(VIEWS)/$(TOP)_typical.spef $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
$(VIEWS)/$(TOP)_physical.v &: $(VIEW_INPUTS) scripts/cut_keepout.py
	mkdir -p $(LOGS)
	$(VIEW_ENV) CDFA_CORNER=typical $(LAYOUT) flow/views.tcl > $(LOGS)/views_typical.log 2>&1
	python3 scripts/cut_keepout.py --plan $(BUILD)/floorplan/plan.json $(VIEWS)/$(TOP).lef

$(VIEWS)/$(TOP)_fast.lib $(VIEWS)/$(TOP)_fast.spef &: $(VIEW_INPUTS)
	mkdir -p $(LOGS)
	$(VIEW_ENV) CDFA_CORNER=fast $(LAYOUT) flow/views.tcl > $(LOGS)/views_fast.log 2>&1

# Each mode's SDC as sign-off reads it, written out with the port delays resolved at one corner, and the block's
# own port timing under it. The cases are named MODE_CORNER.
$(VIEWS)/$(TOP)_%.sdc $(VIEW_CHECKS)/own_%.ports: $(BUILD)/final/$(TOP).odb flow/handoff_sdc.tcl flow/corner.tcl \
                                                  flow/setup.tcl tools/layout_hooks.tcl scripts/port_slack.tcl $(SDC_FILES)
	mkdir -p $(LOGS)
	$(VIEW_ENV) CDFA_MODE=$(firstword $(subst _, ,$*)) CDFA_CORNER=$(lastword $(subst _, ,$*)) \
	    $(LAYOUT) flow/handoff_sdc.tcl > $(LOGS)/handoff_$*.log 2>&1

# the read check of one SDC in a fresh session on the netlist and SPEF (arguments: SDC, corner, report)
handoff_check = mkdir -p $(dir $(3)) && CDFA_CHECK_SDC=$(1) CDFA_CORNER=$(2) CDFA_REPORT=$(3) CDFA_VIEWS=$(VIEWS) \
    $(LAYOUT) scripts/check_handoff_sdc.tcl > $(basename $(3)).log 2>&1; status=$$?; \
    grep -E '^(PASS|FAIL|MISS|parasitics)' $(basename $(3)).log; exit $$status

$(VIEW_CHECKS)/handoff_%.ports: $(VIEWS)/$(TOP)_%.sdc $(VIEWS)/$(TOP).v $(VIEW_SPEF) scripts/check_handoff_sdc.tcl \
                                scripts/port_slack.tcl
	$(call handoff_check,$<,$(lastword $(subst _, ,$*)),$@)

# for the tests: make check-handoff-sdc HANDOFF_SDC=FILE HANDOFF_CORNER=slow HANDOFF_REPORT=FILE
check-handoff-sdc:
	$(call handoff_check,$(HANDOFF_SDC),$(HANDOFF_CORNER),$(HANDOFF_REPORT))

# the block's ports timed on the netlist and on its model, under the function SDC of the corner
model_timing = mkdir -p $(dir $@) && CDFA_CHECK_SDC=$< CDFA_CORNER=$* CDFA_REPORT=$@ CDFA_VIEWS=$(VIEWS) \
    CDFA_MODEL_SIDE=$(1) $(LAYOUT) scripts/time_model.tcl > $(basename $@).log 2>&1

$(VIEW_CHECKS)/flat_%.ports: $(VIEWS)/$(TOP)_func_%.sdc $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_%.spef scripts/time_model.tcl \
                             scripts/port_slack.tcl
	$(call model_timing,flat)

$(VIEW_CHECKS)/model_%.ports: $(VIEWS)/$(TOP)_func_%.sdc $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_%.lib scripts/time_model.tcl \
                              scripts/port_slack.tcl
	$(call model_timing,model)

# A probe, outside the views check: each named input's setup and hold margin as the timer gives it at the model's
# first table point (0 ps on the input and the clock), against that table entry. It failed on rpl_tvalid before
# the output ports had buffers of their own (run record Views model).
MODEL_PROBE_PORTS ?= rpl_tvalid rpl_tlast

$(VIEW_CHECKS)/probe_%.margins: $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_%.spef $(MODEL_SDC) \
                                scripts/probe_model_corner.tcl
	mkdir -p $(dir $@)
	CDFA_VIEWS=$(VIEWS) CDFA_CORNER=$* CDFA_VIEWS_SDC=$(MODEL_SDC) CDFA_REPORT=$@ CDFA_PROBE_PORTS="$(MODEL_PROBE_PORTS)" \
	    $(LAYOUT) scripts/probe_model_corner.tcl > $(basename $@).log 2>&1

.PHONY: model-probe
model-probe: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/probe_$(corner).margins) scripts/probe_model_corner.py
	status=0; for corner in $(VIEW_CORNERS); do echo "$$corner:"; \
	    python3 scripts/probe_model_corner.py --lib $(VIEWS)/$(TOP)_$$corner.lib \
	        --margins $(VIEW_CHECKS)/probe_$$corner.margins || status=1; done; exit $$status
