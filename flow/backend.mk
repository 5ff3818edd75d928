# scan, clock tree, routing, fill, GDS and the scan-shift simulation
PLATFORM_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(PLATFORM)/lef/fakeram_256x128.lef
PLATFORM_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
ROUTED_IMAGE ?= doc/images/routed.png

.PHONY: scan cts route eco final gds power_sources scan_sim scan_sim_cut routed_picture block_picture

# scan chains stitched by location
scan: $(BUILD)/scan/$(TOP).odb

$(BUILD)/scan/$(TOP).odb: $(BUILD)/place/$(TOP).odb flow/scan.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/scan.tcl > $(LOGS)/scan.log 2>&1

# clock trees and repair at both corners
cts: $(BUILD)/cts/$(TOP).odb

$(BUILD)/cts/$(TOP).odb: $(BUILD)/scan/$(TOP).odb flow/cts.tcl $(SDC_FILES)
	$(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl > $(LOGS)/cts.log 2>&1

# global and detailed route; CDFA_ROUTE_SECONDS bounds the detailed route
route: $(BUILD)/route/$(TOP).odb

$(BUILD)/route/$(TOP).odb: $(BUILD)/cts/$(TOP).odb flow/route.tcl $(SDC_FILES)
	$(LAYOUT_ENV) $(LAYOUT) flow/route.tcl > $(LOGS)/route.log 2>&1

# ECO on the routed database: a buffer for each output port whose net feeds logic inside or that a gate drives,
# and one beside the pin of each input port whose wire runs far
eco: $(BUILD)/eco/$(TOP).odb

$(BUILD)/eco/$(TOP).odb: $(BUILD)/route/$(TOP).odb flow/eco.tcl $(SDC_FILES)
	$(LAYOUT_ENV) $(LAYOUT) flow/eco.tcl > $(LOGS)/eco.log 2>&1

# fill, supplies, final database, DEF and netlist
final: $(BUILD)/final/$(TOP).odb

$(BUILD)/final/$(TOP).odb: $(BUILD)/eco/$(TOP).odb flow/final.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/final.tcl > $(LOGS)/final.log 2>&1

gds: $(BUILD)/final/$(TOP).gds

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(BUILD)/final/$(TOP).def --top $(TOP) \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(PLATFORM_LEFS)) $(addprefix --gds ,$(PLATFORM_GDS)) \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --out $@ > $(LOGS)/gds.log 2>&1

# M7 feed points for the static drop
power_sources: $(BUILD)/final/power_sources.toml

$(BUILD)/final/power_sources.toml: $(BUILD)/final/$(TOP).odb flow/ir_sources.py
	python3 flow/ir_sources.py --def $(BUILD)/final/$(TOP).def --out $@

# shift through every chain of the final netlist; the cut run must fail
scan_sim: $(BUILD)/final/$(TOP).odb
	python3 scripts/scan_shift_sim --netlist $(BUILD)/final/$(TOP).v --chains $(BUILD)/scan/chains.txt \
	    --work $(BUILD)/scan_sim/shift

scan_sim_cut: $(BUILD)/final/$(TOP).odb
	! python3 scripts/scan_shift_sim --netlist $(BUILD)/final/$(TOP).v --chains $(BUILD)/scan/chains.txt \
	    --work $(BUILD)/scan_sim/cut --cut 3

routed_picture: $(ROUTED_IMAGE)

$(ROUTED_IMAGE): $(BUILD)/eco/$(TOP).odb flow/picture.tcl
	mkdir -p $(dir $@)
	CDFA_TECH_LEF=$(TECH_LEF) CDFA_DEF=$(BUILD)/eco/$(TOP).def CDFA_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/routed_picture.log 2>&1

# the README picture, standard cells coloured by unit on the final database
BLOCK_IMAGE ?= doc/images/block.png
PICTURE_LEFS = $(addprefix --lef ,$(TECH_LEF) $(PLATFORM_LEFS))

block_picture: $(BLOCK_IMAGE)

$(BLOCK_IMAGE): $(BUILD)/final/$(TOP).odb scripts/unit_picture.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/unit_picture.py --def $(BUILD)/final/$(TOP).def $(PICTURE_LEFS) --out $@ \
	    > $(LOGS)/block_picture.log
