# Runs at commit ad15fa7, whose Makefile includes it. Since then rtl/ and tb/ hold the patched design and
# the Makefile does not include this file; it stays as the record of how release 1.3 was made.
# Functional ECO of release 1.3 on release 1.2's routed database. The frozen design's sources stay as they are;
# the patch in eco/ is applied to a copy, whose RTL is synthesized and whose changed cones go into the database.
ECO_BUILD ?= build/cdfa-eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/cdfa.patch
ECO_TREE := rtl tb tests model scripts tools constraints flow Makefile checks.mk design.json
ECO_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
              INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
              SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LOGS := $(ECO_BUILD)/logs

.PHONY: eco-src eco-synth eco-patch eco-layout eco-gds eco-final eco-checks eco-function eco-equiv eco-views \
        eco-picture eco-route-check eco-overflow eco-bench-on-1.2

# the patched copy, a whole tree so that its benches run as the frozen design's do
eco-src: $(ECO_SRC)/patched

# only what the patch can touch remakes the copy, so that a change of the flow does not redo the ECO's synthesis
$(ECO_SRC)/patched: $(ECO_PATCH) $(shell git ls-files rtl tb tests model design.json 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	touch $@

# synthesis of the patched RTL, with the frozen design's script and constraints
eco-synth: $(ECO_BUILD)/synth/$(TOP).v

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_SRC)/patched tools/synth.tcl $(SDC_FILES)
	mkdir -p $(dir $@) $(ECO_LOGS)
	printf '%s\n' $(ECO_RTL) > $(dir $@)files.f
	$(SYNTH) $(TOP) $(dir $@)files.f $(SDC_FUNC) $(dir $@) > $(ECO_LOGS)/synth.log 2>&1

# the changed registers' cones, cut where the routed netlist has the same function
eco-patch: $(ECO_BUILD)/patch/edits.tcl

$(ECO_BUILD)/patch/edits.tcl: $(ECO_BUILD)/synth/$(TOP).v $(BUILD)/final/$(TOP).odb scripts/eco_cones.py
	mkdir -p $(dir $@) $(ECO_LOGS)
	python3 scripts/eco_cones.py --old $(BUILD)/final/$(TOP).v --new $(ECO_BUILD)/synth/$(TOP).v \
	    $(addprefix --liberty ,$(ECO_LIBS)) --chains $(BUILD)/scan/chains.txt --inserted scan_out \
	    --out $(dir $@) > $(ECO_LOGS)/patch.log
	cat $(ECO_LOGS)/patch.log

# the layout stage: new cells placed beside their neighbours with every other cell held, incremental global
# route, detailed route, fill
eco-layout: $(ECO_BUILD)/final/$(TOP).odb

$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BUILD)/patch/edits.tcl $(BUILD)/final/$(TOP).odb flow/eco_function.tcl \
                               flow/setup.tcl flow/rc.tcl tools/layout_hooks.tcl $(SDC_FILES)
	rm -rf $(ECO_BUILD)/views $(ECO_BUILD)/views_check $(ECO_BUILD)/views_model
	mkdir -p $(ECO_BUILD)/floorplan $(ECO_BUILD)/scan
	cp $(BUILD)/floorplan/plan.json $(ECO_BUILD)/floorplan/
	cp $(ECO_BUILD)/patch/chains.txt $(ECO_BUILD)/scan/chains.txt
	$(LAYOUT_ENV) CDFA_ECO_START=$(BUILD)/final/$(TOP).odb CDFA_ECO_BUILD=$(ECO_BUILD) \
	    CDFA_ECO_EDITS=$(ECO_BUILD)/patch/edits.tcl $(LAYOUT) flow/eco_function.tcl > $(ECO_LOGS)/layout.log 2>&1

eco-route-check: $(ECO_BUILD)/final/$(TOP).odb
	python3 scripts/check_route.py --timing $(ECO_BUILD)/reports/eco.rpt --drc $(ECO_BUILD)/reports/route_drc.rpt

eco-gds: $(ECO_BUILD)/final/$(TOP).gds

$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/$(TOP).odb scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(ECO_BUILD)/final/$(TOP).def --top $(TOP) \
	    --lef $(TECH_LEF) $(addprefix --lef ,$(PLATFORM_LEFS)) $(addprefix --gds ,$(PLATFORM_GDS)) \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --out $@ > $(ECO_LOGS)/gds.log 2>&1

$(ECO_BUILD)/final/power_sources.toml: $(ECO_BUILD)/final/$(TOP).odb flow/ir_sources.py
	python3 flow/ir_sources.py --def $(ECO_BUILD)/final/$(TOP).def --out $@

eco-final: $(ECO_BUILD)/final/$(TOP).gds $(ECO_BUILD)/final/power_sources.toml
	tail -n +2 signoff/cdfa.power.toml | diff - $(ECO_BUILD)/final/power_sources.toml

# the patched copy's unit benches, top-level runs in the four-state simulator and reset check
eco-function: $(ECO_SRC)/patched
	$(MAKE) -C $(ECO_SRC) unit bench-four-state xcheck THREADS=$(THREADS)

# the ECO netlist against the patched RTL: the patched synthesis against the RTL, then the layout netlist
# against that synthesis, register by register
eco-equiv: $(ECO_BUILD)/final/$(TOP).odb
	$(MAKE) -f checks.mk equiv-final BUILD=$(ECO_BUILD) CHECK_NETLIST=$(ECO_BUILD)/synth/$(TOP).v \
	    CHECK_FINAL_NETLIST=$(ECO_BUILD)/final/$(TOP).v CHECK_RTL="$(ECO_RTL)" EQUIV_DIR=build/checks/equiv-eco

# the project's own checks on the ECO database
eco-checks: $(ECO_BUILD)/final/$(TOP).gds
	$(MAKE) -k -f checks.mk check-vt check-grid check-gds check-chains check-clocks BUILD=$(ECO_BUILD) \
	    CHECK_NETLIST=$(ECO_BUILD)/synth/$(TOP).v CHECK_DEF=$(ECO_BUILD)/final/$(TOP).def \
	    CHECK_CTS_DB=$(ECO_BUILD)/final/$(TOP).odb CLOCK_REPORT=build/checks/clocks-eco/port_clocks.rpt
	python3 scripts/scan_shift_sim --netlist $(ECO_BUILD)/final/$(TOP).v --chains $(ECO_BUILD)/scan/chains.txt \
	    --work $(ECO_BUILD)/scan_sim/shift

# hand-off views from the ECO database; the database is taken as built, so that no frozen stage is remade under it
eco-views: $(ECO_BUILD)/final/$(TOP).gds
	$(MAKE) views BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/final/$(TOP).odb -o $(ECO_BUILD)/final/$(TOP).gds

# the README picture, standard cells by unit on the ECO database, and the ECO's cells in a window
BLOCK_IMAGE ?= doc/images/block.png
ECO_IMAGE ?= doc/images/eco_cells.png
PICTURE_LEFS = $(addprefix --lef ,$(TECH_LEF) $(PLATFORM_LEFS))

eco-picture: $(BLOCK_IMAGE) $(ECO_IMAGE)

$(BLOCK_IMAGE): $(ECO_BUILD)/final/$(TOP).odb scripts/unit_picture.py
	mkdir -p $(dir $@) $(ECO_LOGS)
	$(PYTHON_EXE) scripts/unit_picture.py --def $(ECO_BUILD)/final/$(TOP).def $(PICTURE_LEFS) --out $@ \
	    > $(ECO_LOGS)/block_picture.log

$(ECO_IMAGE): $(ECO_BUILD)/final/$(TOP).odb scripts/unit_picture.py
	mkdir -p $(dir $@) $(ECO_LOGS)
	$(PYTHON_EXE) scripts/unit_picture.py --def $(ECO_BUILD)/final/$(TOP).def $(PICTURE_LEFS) \
	    --instances $(ECO_BUILD)/patch/added.txt --margin 8 --out $@ > $(ECO_LOGS)/eco_picture.log

# whole global routes of the start and the ECO database with the route stage's settings, for their overflow; the
# ECO stage's incremental route gives none, because a saved database holds no global routes
eco-overflow: $(ECO_BUILD)/reports/overflow.rpt

$(ECO_BUILD)/reports/overflow.rpt: $(ECO_BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).odb flow/route_overflow.tcl
	mkdir -p $(dir $@) $(ECO_LOGS)
	$(LAYOUT_ENV) CDFA_DB=$(BUILD)/final/$(TOP).odb CDFA_REPORT=$(ECO_BUILD)/reports/congestion_start.rpt \
	    $(LAYOUT) flow/route_overflow.tcl > $(ECO_LOGS)/overflow_start.log 2>&1
	$(LAYOUT_ENV) CDFA_DB=$(ECO_BUILD)/final/$(TOP).odb CDFA_REPORT=$(ECO_BUILD)/reports/congestion_eco.rpt \
	    $(LAYOUT) flow/route_overflow.tcl > $(ECO_LOGS)/overflow_eco.log 2>&1
	{ printf 'start: '; grep 'GRT-9010' $(ECO_LOGS)/overflow_start.log; \
	  printf 'eco: '; grep 'GRT-9010' $(ECO_LOGS)/overflow_eco.log; } > $@
	cat $@

# the release 1.3 bench on the frozen RTL of release 1.2: its refresh run must fail at the wait limit of a LOAD
ECO_OLD_SRC := $(ECO_BUILD)/bench-on-release-1.2

eco-bench-on-1.2: $(ECO_SRC)/patched
	rm -rf $(ECO_OLD_SRC)
	mkdir -p $(ECO_OLD_SRC) $(ECO_LOGS)
	cp -r $(ECO_TREE) $(ECO_OLD_SRC)/
	rm -rf $(ECO_OLD_SRC)/tb
	cp -r $(ECO_SRC)/tb $(ECO_OLD_SRC)/
	$(MAKE) -C $(ECO_OLD_SRC) build/bench-run/cdfa_tb THREADS=$(THREADS) > $(ECO_LOGS)/bench_on_1.2_build.log 2>&1
	cd $(ECO_OLD_SRC) && { build/bench-run/cdfa_tb +test=refresh > refresh.log 2>&1; true; }
	grep -E 'BENCH ERROR|BENCH (PASS|FAIL)' $(ECO_OLD_SRC)/refresh.log | head -5
	grep -q '^BENCH FAIL' $(ECO_OLD_SRC)/refresh.log
	grep -q 'BENCH ERROR apb: LOAD write of set [0-3] has reached wait state 6' $(ECO_OLD_SRC)/refresh.log
