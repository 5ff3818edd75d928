# hand-off views: LEF abstract, Liberty and SPEF at each corner, and the mode SDCs
VIEWS := $(BUILD)/views
VIEW_SDC := $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc
MODEL_SDC := $(BUILD)/views_model/$(TOP)_func.sdc
VIEW_INPUTS := $(BUILD)/final/$(TOP).odb flow/views.tcl flow/setup.tcl $(MODEL_SDC)
VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEW_SDC) \
              $(foreach corner,slow typical fast,$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef)

.PHONY: views

views: $(VIEW_FILES)
	python3 scripts/check_views.py --netlist $(BUILD)/final/$(TOP).v --top $(TOP) --lef $(VIEWS)/$(TOP).lef \
	    $(foreach corner,slow typical fast,--lib $(VIEWS)/$(TOP)_$(corner).lib)

# each mode SDC with the common constraints written in, so that it stands alone
$(VIEWS)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc constraints/cdfa_common.sdc
	mkdir -p $(dir $@)
	sed -e '\|^source constraints/cdfa_common.sdc|{r constraints/cdfa_common.sdc' -e 'd}' $< > $@

# the models are written without the port drivers, which would add the clock port's driver to every arc
$(MODEL_SDC): $(VIEWS)/$(TOP)_func.sdc
	mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

# one session a corner, so that no corner's clock-to-output leaks into another's view
VIEW_ENV = CDFA_BUILD=$(BUILD) CDFA_TECH_LEF=$(TECH_LEF) CDFA_VIEWS=$(VIEWS) CDFA_VIEWS_SDC=$(MODEL_SDC)

$(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_slow.spef &: $(VIEW_INPUTS)
	mkdir -p $(LOGS)
	$(VIEW_ENV) CDFA_CORNER=slow $(LAYOUT) flow/views.tcl > $(LOGS)/views_slow.log 2>&1

$(VIEWS)/$(TOP)_typical.lib $(VIEWS)/$(TOP)_typical.spef $(VIEWS)/$(TOP).lef &: $(VIEW_INPUTS)
	mkdir -p $(LOGS)
	$(VIEW_ENV) CDFA_CORNER=typical $(LAYOUT) flow/views.tcl > $(LOGS)/views_typical.log 2>&1

$(VIEWS)/$(TOP)_fast.lib $(VIEWS)/$(TOP)_fast.spef &: $(VIEW_INPUTS)
	mkdir -p $(LOGS)
	$(VIEW_ENV) CDFA_CORNER=fast $(LAYOUT) flow/views.tcl > $(LOGS)/views_fast.log 2>&1
