SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP := ioca
BUILD := build/$(TOP)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
LAST_STAGE := 6_place_detail
export TOP BUILD PLATFORM_DIR THREADS MACROS RTL_FILES FLOW_SDC

include tools/tools.mk

.PHONY: model all synth floorplan pdn scan place_global place cts route eco eco_bad gds views picture equiv early check_flow \
        check_floorplan check_floorplan_bad signoff signoff_timing timing_record ci regress regress_bad depth_sweep clean FORCE

all: place

# STAGES
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place_global: $(BUILD)/5_place_global.odb
place: $(BUILD)/6_place_detail.odb $(BUILD)/6_place_detail.png
cts: $(BUILD)/7_cts.odb
route: $(BUILD)/8_route.odb $(BUILD)/8_route.png
eco: $(BUILD)/9_eco.odb
gds: $(BUILD)/10_final.gds

# SIGNATURES
# A stage runs again only when the content of what it reads changes. Its signature holds the hashes of its inputs
# and its settings, and is rewritten only when these differ, so its time stamp moves only then.
$(BUILD)/%.sig: FORCE
	@mkdir -p $(BUILD)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LAYOUT_INPUTS := flow/setup.tcl $(FLOW_SDC) constraints/common.sdc tools/tools.mk Makefile

# SYNTHESIS
SETTINGS_1_synth = $(SYNTH_SETTINGS) $(MACROS)
$(BUILD)/1_synth.sig: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk design.json
$(BUILD)/1_synth.v: $(BUILD)/1_synth.sig
	$(RUN_SYNTH) 2>&1 | tee $(BUILD)/logs/1_synth.log

# FLOORPLAN
# Outline and macros are computed from the netlist, the signal pins taken from the pin table, which must hold a row
# for every port, then all is laid down with the taps. The stage reads only the columns that place a pin, so a new
# rank along an edge or a new comment in the table does not run the layout again.
PIN_LIST := doc/ioca_pins.csv
PIN_ROWS := $(BUILD)/pin_rows.csv
$(PIN_ROWS): $(PIN_LIST) flow/pin_rows.py
	@mkdir -p $(BUILD)
	$(PYTHON) flow/pin_rows.py $(PIN_LIST) -o $@

floorplan_stage = $(PYTHON) flow/floorplan.py $(1)/1_synth.v $(1)/1_synth_area.rpt $(2) $(1)/floorplan_plan.tcl \
    $(1)/floorplan_plan.json && BUILD=$(1) $(RUN_LAYOUT) flow/floorplan.tcl
$(BUILD)/2_floorplan.sig: $(BUILD)/1_synth.v flow/floorplan.py flow/pin_rows.py flow/floorplan.tcl $(PIN_ROWS) $(LAYOUT_INPUTS)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sig
	{ $(call floorplan_stage,$(BUILD),$(PIN_ROWS)); } 2>&1 | tee $(BUILD)/logs/2_floorplan.log

# The bad case: one table with a fault of every kind the stage refuses, each on a pin of its own. The stage must
# name every pin and stop before it writes a database.
PINS_BAD := build/floorplan_pins_bad
PINS_BAD_FAULTS := \
    'axi_awvalid: port of the netlist without a row' \
    'apb_penable: on the north edge in the table, its group on the west' \
    'fab_spare: row names no port of the netlist' \
    'test_mode: two rows' \
    'apb_psel: output in the table, input in the netlist' \
    'mbist_start: at 4.140 um along the west edge, outside its group' \
    'rst_n: at (12.042, 62.076), where its M4 shape does not reach the west edge' \
    'clk: on M4 at (0.042, 3.372) in the table' \
    'apb_pwrite: no pin shape on M5 at the west edge' \
    'scan_en: at 83.800 um along the west edge, off the M4 tracks' \
    'scan_in\[9\]: 0.000 um from scan_in\[8\] on M4 of the west edge, closer than two tracks'
.PHONY: floorplan_pins_bad
floorplan_pins_bad: $(BUILD)/1_synth.v
	rm -rf $(PINS_BAD) && mkdir -p $(PINS_BAD)
	for file in 1_synth.v 1_synth_area.rpt; do ln -s $(abspath $(BUILD))/$$file $(PINS_BAD)/; done
	$(PYTHON) tests/cases/bad_pin_table.py $(PIN_LIST) --drop axi_awvalid --edge apb_penable north --add fab_spare \
	    --twice test_mode --set apb_psel direction output --move mbist_start 4.140 --set rst_n x_um 12.042 \
	    --move clk 3.372 --set apb_pwrite layer M5 --move scan_en 83.800 --move 'scan_in[8]' 8.220 \
	    -o $(PINS_BAD)/ioca_pins.csv
	! { $(call floorplan_stage,$(PINS_BAD),$(PINS_BAD)/ioca_pins.csv); } > $(PINS_BAD)/floorplan.log 2>&1
	for fault in $(PINS_BAD_FAULTS); do grep -q "^floorplan: pin $$fault" $(PINS_BAD)/floorplan.log \
	    || { echo "the stage did not refuse $$fault"; exit 1; }; done
	test ! -e $(PINS_BAD)/2_floorplan.odb

# POWER GRID
$(BUILD)/3_pdn.sig: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(LAYOUT_INPUTS)
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sig
	$(RUN_LAYOUT) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

# SCAN FLOPS
$(BUILD)/4_scan.sig: $(BUILD)/3_pdn.odb flow/scan_swap.tcl $(LAYOUT_INPUTS)
$(BUILD)/4_scan.odb: $(BUILD)/4_scan.sig
	$(RUN_LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/logs/4_scan.log

# GLOBAL PLACEMENT AND SCAN CHAINS
$(BUILD)/5_place_global.sig: $(BUILD)/4_scan.odb flow/place_global.tcl flow/scan_stitch.tcl $(LAYOUT_INPUTS)
$(BUILD)/5_place_global.odb: $(BUILD)/5_place_global.sig
	$(RUN_LAYOUT) flow/place_global.tcl 2>&1 | tee $(BUILD)/logs/5_place_global.log

# DETAILED PLACEMENT
$(BUILD)/6_place_detail.sig: $(BUILD)/5_place_global.odb flow/place_detail.tcl $(LAYOUT_INPUTS)
$(BUILD)/6_place_detail.odb: $(BUILD)/6_place_detail.sig
	$(RUN_LAYOUT) flow/place_detail.tcl 2>&1 | tee $(BUILD)/logs/6_place_detail.log

# CLOCK TREE
# Root gate at the pin, trunk to the tap, branch gates at their registers, the tree, the macros hung on it, and
# repair against the port budgets of the built tree at the slow and the fast corner.
$(BUILD)/7_cts.sig: $(BUILD)/6_place_detail.odb flow/cts.tcl flow/clock_report.tcl $(LAYOUT_INPUTS)
$(BUILD)/7_cts.odb: $(BUILD)/7_cts.sig
	$(RUN_LAYOUT) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/7_cts.log

# ROUTING
$(BUILD)/8_route.sig: $(BUILD)/7_cts.odb flow/route.tcl flow/clock_report.tcl $(LAYOUT_INPUTS)
$(BUILD)/8_route.odb: $(BUILD)/8_route.sig
	$(RUN_LAYOUT) flow/route.tcl 2>&1 | tee $(BUILD)/logs/8_route.log

# ECO
# Whatever the routed block misses in any mode, setup at SS or hold at FF, is repaired on the routed database
# itself: only new and resized cells are placed and only their nets routed again. With nothing to repair the stage
# passes the routed database on unchanged. The margins are judged on the sign-off command's own extraction of the
# routed block, which reads hold up to 18 ps worse than the flow's. The hold margin of 15 ps leaves room for a top
# that times the block flat, which read hold inside a block 4 to 6 ps worse than the block alone. Either margin can
# be set on the command line (ECO_HOLD_MARGIN_PS=10).
ECO_SETUP_MARGIN_PS ?= 15
ECO_HOLD_MARGIN_PS ?= 15
export ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS
SETTINGS_9_eco = $(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_HOLD_REPAIR_OPTIONS)

# A stage's DEF is handed to the sign-off command's extraction alone, under the file names it expects, in a folder
# of links (1) and an output folder (2) of their own. It writes one SPEF for each corner.
define signoff_extraction
	rm -rf $(1) && mkdir -p $(1)
	ln -s $(abspath $(3)) $(1)/9_eco.def
	ln -s $(abspath $(BUILD))/1_synth.v $(1)/1_synth.v
	signoff run signoff/$(TOP).toml -D build=$(1) -j $(THREADS) --only parasitics --out $(2) > $(2).log 2>&1
	test -s $(2)/parasitics/SS.spef -a -s $(2)/parasitics/TT.spef -a -s $(2)/parasitics/FF.spef
endef

# The ECO stage times setup at SS and hold at FF on one file. The sign-off configuration extracts with the kit's one
# model, so the corners' files are equal, and the rule stops if they ever differ.
ECO_PARASITICS := $(BUILD)/eco_parasitics/parasitics/FF.spef
$(ECO_PARASITICS): $(BUILD)/8_route.odb signoff/$(TOP).toml
	$(call signoff_extraction,$(BUILD)/eco_layout,$(BUILD)/eco_parasitics,$(BUILD)/8_route.def)
	cmp $(BUILD)/eco_parasitics/parasitics/SS.spef $@ || { rm $@; echo "the SS and FF extractions differ"; exit 1; }
export ECO_PARASITICS

$(BUILD)/9_eco.sig: $(BUILD)/8_route.odb $(ECO_PARASITICS) flow/eco.tcl $(SDC_FILES) $(LAYOUT_INPUTS)
$(BUILD)/9_eco.odb: $(BUILD)/9_eco.sig
	$(RUN_LAYOUT) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/9_eco.log

# The bad case: hold repair may make no pass, so a 20 ps margin stays missed, and the stage must fail on it and
# leave no DEF behind.
ECO_BAD := build/eco_bad
eco_bad: $(BUILD)/8_route.odb $(ECO_PARASITICS)
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)/logs $(ECO_BAD)/reports
	for suffix in odb def v spef; do ln -s $(abspath $(BUILD))/8_route.$$suffix $(ECO_BAD)/; done
	! BUILD=$(ECO_BAD) ECO_HOLD_MARGIN_PS=20 ECO_HOLD_REPAIR_OPTIONS="$(ECO_HOLD_REPAIR_OPTIONS) -max_iterations 0" \
	    $(RUN_LAYOUT) flow/eco.tcl > $(ECO_BAD)/logs/9_eco.log 2>&1
	grep -q '^violations left: func hold' $(ECO_BAD)/reports/9_eco.rpt
	test ! -e $(ECO_BAD)/9_eco.def

# GDS
# The kit's cells are merged into the final DEF by KLayout. The macros have no layout in the kit and stay empty.
FINAL_STAGE := 9_eco
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_merge = $(PYTHON_EXE) flow/gds.py --def $(1) --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(CELL_LEFS) $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef) --gds $(CELL_GDS) \
    --allow-empty 'fake.*' -o $(2) 2>&1 | tee $(3)
$(BUILD)/10_final.gds: $(BUILD)/$(FINAL_STAGE).odb flow/gds.py
	$(call gds_merge,$(BUILD)/$(FINAL_STAGE).def,$@,$(BUILD)/logs/10_gds.log)

# HAND-OFF VIEWS
# The views come from the final database, the ECO stage's, or from another stage's (make views VIEW_STAGE=NAME): the
# parasitics of each corner, a timing model for each mode and corner, each in a session of its own, the constraints
# of each mode, the LEF abstract, the netlist and the GDS.
.PHONY: check_views check_views_bad check_placement check_placement_bad
HANDOFF := $(BUILD)/handoff
VIEW_STAGE ?= $(FINAL_STAGE)
VIEW_DB := $(BUILD)/$(VIEW_STAGE).odb
VIEW_CORNERS := SS TT FF
MODES := func shift mbist
# Both test modes hold test_mode at 1, which opens the reset synchronizers: the resets then reach the reset-gated
# outputs (axi_awready, axi_wready, the credit returns, fab_link_up) through logic alone, and the clock-to-output
# delays of those outputs and the resets' own checks differ from func. Each mode therefore has its own models.
MODEL_VIEWS := $(foreach m,$(MODES),$(foreach c,$(VIEW_CORNERS),$(m)_$(c)))
HANDOFF_VIEWS := $(foreach v,$(MODEL_VIEWS),$(HANDOFF)/$(TOP)_$(v).lib) $(foreach c,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)_$(c).spef) \
    $(foreach m,$(MODES),$(HANDOFF)/$(TOP)_$(m).sdc) $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).gds
export VIEW_STAGE
views: $(HANDOFF_VIEWS)

# Every view depends on a signature that holds the stage's database and its name, so that views of another stage
# (make views VIEW_STAGE=8_route) replace those of the final one, and the other way round, as a whole.
SETTINGS_views = $(VIEW_STAGE)
VIEW_SIG := $(BUILD)/views.sig
$(VIEW_SIG): $(VIEW_DB)

# The parasitics are the sign-off command's own extraction of the final layout, so that the models, and a top
# that reads the SPEF, see the clock trunk as sign-off does.
VIEW_PARASITICS := $(BUILD)/view_parasitics
$(VIEW_PARASITICS)/parasitics/SS.spef: $(VIEW_SIG) signoff/$(TOP).toml
	$(call signoff_extraction,$(BUILD)/view_layout,$(VIEW_PARASITICS),$(BUILD)/$(VIEW_STAGE).def)

$(HANDOFF)/$(TOP)_%.spef: $(VIEW_PARASITICS)/parasitics/SS.spef
	@mkdir -p $(HANDOFF)
	cp $(VIEW_PARASITICS)/parasitics/$*.spef $@

define model_view
$(HANDOFF)/$(TOP)_$(1)_$(2).lib: $(VIEW_SIG) $(HANDOFF)/$(TOP)_$(2).spef flow/view_model.tcl constraints/$(1).sdc $(LAYOUT_INPUTS)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(RUN_LAYOUT) flow/view_model.tcl > $(BUILD)/logs/view_model_$(1)_$(2).log 2>&1
endef
$(foreach m,$(MODES),$(foreach c,$(VIEW_CORNERS),$(eval $(call model_view,$(m),$(c)))))

$(HANDOFF)/$(TOP)_%.sdc: $(VIEW_SIG) $(HANDOFF)/$(TOP)_SS.spef flow/view_block.tcl constraints/%.sdc $(LAYOUT_INPUTS)
	VIEW_MODE=$* $(RUN_LAYOUT) flow/view_block.tcl > $(BUILD)/logs/view_block_$*.log 2>&1

# The abstract's M9 power pins are cut to the straps under the bumps that the sign-off configuration lists.
$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v &: $(VIEW_SIG) flow/view_abstract.tcl flow/view_abstract.py signoff/$(TOP).toml \
    $(LAYOUT_INPUTS)
	@mkdir -p $(HANDOFF)
	$(RUN_LAYOUT) flow/view_abstract.tcl > $(BUILD)/logs/view_abstract.log 2>&1
	$(PYTHON) flow/view_abstract.py $(BUILD)/views/$(TOP)_abstract.lef --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --config signoff/$(TOP).toml -o $(HANDOFF)/$(TOP).lef | tee -a $(BUILD)/logs/view_abstract.log

ifeq ($(VIEW_STAGE),$(FINAL_STAGE))
$(HANDOFF)/$(TOP).gds: $(VIEW_SIG) $(BUILD)/10_final.gds
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/10_final.gds $@
else
$(HANDOFF)/$(TOP).gds: $(VIEW_SIG) flow/gds.py
	@mkdir -p $(HANDOFF)
	$(call gds_merge,$(BUILD)/$(VIEW_STAGE).def,$@,$(BUILD)/logs/view_gds.log)
endif

# CHECKS OF THE VIEWS
# Each model against OpenSTA's timing of the block at its ports, with the same constraints and parasitics. Every
# model is checked even after one fails, and the summary gives each one's verdict and worst differences.
VIEW_CHECKS := build/checks/views
corner_libs = $(foreach v,LVT RVT SLVT,$(foreach g,AO_$(v)_$(1)_nldm_211120.lib.gz INVBUF_$(v)_$(1)_nldm_220122.lib.gz \
    OA_$(v)_$(1)_nldm_211120.lib.gz SIMPLE_$(v)_$(1)_nldm_211120.lib.gz SEQ_$(v)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(g))) \
    $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
check_model = $(PYTHON) scripts/check_views_timing.py --model $(1) --sdc $(BUILD)/views/$(TOP)_$(2)_$(3).sdc \
    --netlist $(HANDOFF)/$(TOP).v --spef $(HANDOFF)/$(TOP)_$(3).spef --libs $(call corner_libs,$(3)) --top $(TOP) \
    --work $(4) --report $(4).rpt

check_views: views
	@mkdir -p $(VIEW_CHECKS)
	@rm -f $(foreach v,$(MODEL_VIEWS),$(VIEW_CHECKS)/$(v).rpt)
	-@$(MAKE) --no-print-directory -k $(addprefix check_view_,$(MODEL_VIEWS))
	@status=0; for view in $(MODEL_VIEWS); do \
	  if [ -f $(VIEW_CHECKS)/$$view.rpt ]; then grep -E '^(PASS|FAIL) model|^INFO worst' $(VIEW_CHECKS)/$$view.rpt | sed "s/^/$$view: /"; \
	  else echo "$$view: FAIL no report"; status=1; fi; \
	  ! grep -q '^FAIL' $(VIEW_CHECKS)/$$view.rpt 2>/dev/null || status=1; \
	done; exit $$status

check_view_%:
	@echo "model of $* against the block: $(VIEW_CHECKS)/$*.rpt"
	@$(call check_model,$(HANDOFF)/$(TOP)_$*.lib,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(VIEW_CHECKS)/$*) \
	    > $(VIEW_CHECKS)/$*.log 2>&1

# The check must fail on a model with one arc moved, one pin dropped, and one cut short.
check_views_bad: views
	@mkdir -p $(VIEW_CHECKS)/bad
	$(PYTHON) tests/cases/bad_model.py $(HANDOFF)/$(TOP)_func_SS.lib --shift axi_awvalid setup_rising 40 \
	    -o $(VIEW_CHECKS)/bad/arc_moved.lib
	! $(call check_model,$(VIEW_CHECKS)/bad/arc_moved.lib,func,SS,$(VIEW_CHECKS)/bad/arc_moved) > $(VIEW_CHECKS)/bad/arc_moved.log 2>&1
	grep -q 'FAIL axi_awvalid: setup against clk' $(VIEW_CHECKS)/bad/arc_moved.log
	$(PYTHON) tests/cases/bad_model.py $(HANDOFF)/$(TOP)_func_SS.lib --drop axi_bvalid -o $(VIEW_CHECKS)/bad/pin_dropped.lib
	! $(call check_model,$(VIEW_CHECKS)/bad/pin_dropped.lib,func,SS,$(VIEW_CHECKS)/bad/pin_dropped) > $(VIEW_CHECKS)/bad/pin_dropped.log 2>&1
	grep -q 'FAIL axi_bvalid: port of the netlist missing from the model' $(VIEW_CHECKS)/bad/pin_dropped.log
	head -c 100000 $(HANDOFF)/$(TOP)_func_SS.lib > $(VIEW_CHECKS)/bad/cut_short.lib
	! $(call check_model,$(VIEW_CHECKS)/bad/cut_short.lib,func,SS,$(VIEW_CHECKS)/bad/cut_short) > $(VIEW_CHECKS)/bad/cut_short.log 2>&1
	grep -q 'FAIL cannot read' $(VIEW_CHECKS)/bad/cut_short.log

# The block placed in an empty top with its abstract, its slow model and a netlist that gives every port a top pin.
PLACEMENT := build/checks/placement
top_netlist = $(PYTHON) scripts/top_netlist.py $(HANDOFF)/$(TOP).v --block $(TOP) --top $(TOP)_top -o $(PLACEMENT)/$(TOP)_top.v
place_block = PLACEMENT_LEF=$(1) PLACEMENT_LIB=$(HANDOFF)/$(TOP)_func_SS.lib PLACEMENT_NETLIST=$(PLACEMENT)/$(TOP)_top.v \
    PLACEMENT_TOP=$(TOP)_top PLACEMENT_PLAN=$(BUILD)/floorplan_plan.json PLACEMENT_REPORT=$(2).rpt \
    openroad -no_splash -exit -threads $(THREADS) scripts/check_placement.tcl > $(2).log 2>&1

check_placement: views
	@mkdir -p $(PLACEMENT)
	$(top_netlist)
	$(call place_block,$(HANDOFF)/$(TOP).lef,$(PLACEMENT)/$(TOP)) || { cat $(PLACEMENT)/$(TOP).rpt; exit 1; }
	cat $(PLACEMENT)/$(TOP).rpt

# The check must fail on an abstract without one pin, and on one with a pin on a layer that runs along its edge.
check_placement_bad: views
	@mkdir -p $(PLACEMENT)
	$(top_netlist)
	sed '/^  PIN axi_awvalid$$/,/^  END axi_awvalid$$/d' $(HANDOFF)/$(TOP).lef > $(PLACEMENT)/pin_dropped.lef
	! $(call place_block,$(PLACEMENT)/pin_dropped.lef,$(PLACEMENT)/pin_dropped)
	grep -q 'FAIL axi_awvalid: netlist port without a LEF pin' $(PLACEMENT)/pin_dropped.rpt
	sed '/^  PIN apb_penable$$/,/^  END apb_penable$$/s/LAYER M4/LAYER M5/' $(HANDOFF)/$(TOP).lef > $(PLACEMENT)/pin_turned.lef
	! $(call place_block,$(PLACEMENT)/pin_turned.lef,$(PLACEMENT)/pin_turned)
	grep -q 'FAIL apb_penable: .*M5 runs along the left edge' $(PLACEMENT)/pin_turned.rpt

$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ \
	    openroad -gui -no_splash flow/picture.tcl > $(BUILD)/logs/$*_picture.log 2>&1
	test -s $@

$(BUILD)/8_route.png: export PICTURE_CLOCK = 1

picture: $(BUILD)/6_place_detail.png

# CHECKS
# The flow's database is held to its constraints, its macros and its grid, and the logs to the warnings that
# mark a constraint that matched nothing.
check_flow: $(BUILD)/$(LAST_STAGE).odb flow/check_flow.tcl
	CHECK_STAGE=$(LAST_STAGE) $(RUN_LAYOUT) flow/check_flow.tcl 2>&1 | tee $(BUILD)/logs/check_flow.log
	! grep -E '$(LOG_FAULTS)' $(BUILD)/logs/[1-6]_*.log

equiv: $(BUILD)/equiv/passed

PLACED_DEF ?= $(BUILD)/$(LAST_STAGE).def
early: $(PLACED_DEF)
	signoff run signoff/ioca.toml --early $(PLACED_DEF) --out build/signoff/early

check_floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --plan $(BUILD)/floorplan_plan.json
	$(PYTHON) scripts/bump_sources.py $(BUILD)/floorplan_plan.json --check signoff/$(TOP).toml

# The bad case must fail, and for the reasons that it was made with.
check_floorplan_bad:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
	    --plan tests/cases/bad_floorplan.json > build/check_floorplan_bad.log 2>&1
	grep -q 'orientation' build/check_floorplan_bad.log
	grep -q 'pin side' build/check_floorplan_bad.log
	! $(PYTHON) scripts/bump_sources.py tests/cases/bad_floorplan.json --check signoff/$(TOP).toml \
	    > build/check_bumps_bad.log 2>&1
	grep -q 'FAIL bump sources of VDD' build/check_bumps_bad.log

# SIGN-OFF
# The whole run rebuilds every stage from an empty build folder, then runs every sign-off check and, beside it,
# the project's own checks. Between layouts the timing groups alone are run on a trial build: make signoff_timing BUILD=build/NAME.
SIGNOFF_OUT ?= build/signoff/$(TOP)
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(BUILD)
	$(MAKE) gds views
	mkdir -p $(dir $(SIGNOFF_OUT))
	status=0; \
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT).log 2>&1 & \
	signoff_pid=$$!; \
	$(MAKE) checks || status=1; \
	$(MAKE) check_floorplan || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(SIGNOFF_OUT).log; \
	exit $$status

signoff_timing: $(BUILD)/$(FINAL_STAGE).odb
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --only slack,electrical,clocks --out build/signoff/$(notdir $(BUILD))_timing

# TIMING RECORD
# The final database's worst paths in every mode and its clock tree at SS, TT and FF, one corner a session, as
# reStructuredText tables for the run record.
RECORD_DIR := $(BUILD)/reports/timing_record
RECORD_CORNERS := SS TT FF
timing_record: $(BUILD)/reports/timing_record.rst

$(RECORD_DIR)/%_summary.txt: $(BUILD)/$(FINAL_STAGE).odb scripts/timing_record.tcl flow/clock_report.tcl $(SDC_FILES) $(LAYOUT_INPUTS)
	@mkdir -p $(RECORD_DIR)
	RECORD_CORNER=$* RECORD_STAGE=$(FINAL_STAGE) RECORD_DIR=$(RECORD_DIR) $(RUN_LAYOUT) scripts/timing_record.tcl \
	    > $(RECORD_DIR)/$*.log 2>&1

$(RECORD_DIR)/clock_tree.rpt: $(BUILD)/$(FINAL_STAGE).odb scripts/check_clock_tree.py scripts/clock_tree.tcl
	@mkdir -p $(RECORD_DIR)
	$(PYTHON) scripts/check_clock_tree.py --def $(BUILD)/$(FINAL_STAGE).def --spef $(BUILD)/$(FINAL_STAGE).spef \
	    --sdc $(FLOW_SDC) --report $@ || test -s $@

$(BUILD)/reports/timing_record.rst: $(foreach c,$(RECORD_CORNERS),$(RECORD_DIR)/$(c)_summary.txt) $(RECORD_DIR)/clock_tree.rpt \
    scripts/timing_record.py
	$(PYTHON) scripts/timing_record.py --dir $(RECORD_DIR) --database $(BUILD)/$(FINAL_STAGE).odb \
	    --clock-check $(RECORD_DIR)/clock_tree.rpt -o $@

ci:
	bash .ci/run

# PROTOCOL MODELS
# Run outside CI: the message model alone takes about a minute and a half.
model:
	$(MAKE) -C model

# RANDOM REGRESSION
# Run outside CI. One build of the bench runs each test over a fixed seed list, with CTRL.ITOM_OFF clear and set.
# A run fails on an error, on a time-out, on a crash, or when it ends without a verdict or without starting its own
# seed.
REGRESS := build/regress
REGRESS_BIN := $(REGRESS)/obj/Vioca_tb
REGRESS_SEEDS := 1-1000
REGRESS_JOBS ?= 4
REGRESS_TIMEOUT := 60
REGRESS_RUNS := --run random '+test=random' --run snoops '+test=snoops +jitter' \
    --run resets '+test=resets +mbist_fault_macro=5' --run same_set '+test=same_set' \
    --run random_itom_off '+test=random +itom_off' --run snoops_itom_off '+test=snoops +jitter +itom_off' \
    --run resets_itom_off '+test=resets +mbist_fault_macro=5 +itom_off' --run same_set_itom_off '+test=same_set +itom_off'
BENCH_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/macros/*.sv tests/unit/*_ASAP7_75t_*.sv) \
    scripts/run_bench.sh

$(REGRESS_BIN): $(BENCH_SOURCES)
	OUT=$(REGRESS) scripts/run_bench.sh --build

regress: $(REGRESS_BIN) scripts/regress.py
	$(PYTHON) scripts/regress.py --binary $< $(REGRESS_RUNS) --seeds $(REGRESS_SEEDS) --jobs $(REGRESS_JOBS) \
	    --timeout $(REGRESS_TIMEOUT) --out $(REGRESS) --commit $$(git describe --always --dirty --abbrev=7)

# The bad runs must each fail for their own reason: an unknown test, a run past a short time-out and a run that
# overrides its seed on the bench, then a stand-in bench that ends without a verdict or crashes.
REGRESS_BAD := build/regress_bad
regress_bad: $(REGRESS_BIN) scripts/regress.py
	! $(PYTHON) scripts/regress.py --binary $< --run unknown '+test=no_such_test' --run slow '+test=mbist' \
	    --run pinned '+test=late_grant +seed=7' --seeds 1-2 --jobs 2 --timeout 0.6 --out $(REGRESS_BAD)/bench \
	    > $(REGRESS_BAD).log 2>&1
	grep -q '^FAIL unknown seed 1: BENCH FAIL test=no_such_test' $(REGRESS_BAD)/bench/summary.txt
	grep -q '^FAIL slow seed 2: time-out after 0.6 s' $(REGRESS_BAD)/bench/summary.txt
	grep -q '^FAIL pinned seed 1: no start line for test late_grant seed 1' $(REGRESS_BAD)/bench/summary.txt
	grep -q '^REGRESS FAIL: 0 of 6 runs passed' $(REGRESS_BAD)/bench/summary.txt
	! $(PYTHON) scripts/regress.py --binary tests/cases/regress_stub_bench.sh --run silent '+test=silent' \
	    --run crash '+test=crash' --run stub '+test=stub' --seeds 1 --jobs 1 --timeout 10 --out $(REGRESS_BAD)/stub \
	    >> $(REGRESS_BAD).log 2>&1
	grep -q '^FAIL silent seed 1: no verdict' $(REGRESS_BAD)/stub/summary.txt
	grep -q '^FAIL crash seed 1: killed by signal 11' $(REGRESS_BAD)/stub/summary.txt
	grep -q '^REGRESS FAIL: 1 of 3 runs passed' $(REGRESS_BAD)/stub/summary.txt

# TRACKER DEPTH SWEEP
# Every bench run at each depth, built from a copy of the top with its depth changed, in a folder of its own.
# The table in build/depth/summary.txt gives the full-load figure and the verdicts. The sweep fails only when a
# figure or a verdict is missing, since the smaller depths are expected to miss the throughput limit.
DEPTHS := 24 28 32
depth_sweep:
	DEPTHS='$(DEPTHS)' scripts/depth_sweep.sh

clean:
	rm -rf $(BUILD)

FORCE:

include checks.mk
