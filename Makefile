SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP := ioca
BUILD := build/$(TOP)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
PYTHON ?= python3
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
LAST_STAGE := 6_place_detail
export TOP BUILD PLATFORM_DIR THREADS MACROS RTL_FILES FLOW_SDC

include tools/tools.mk

.PHONY: model all synth floorplan pdn scan place_global place picture equiv early check_flow \
        check_floorplan check_floorplan_bad ci clean FORCE

all: place

# STAGES
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place_global: $(BUILD)/5_place_global.odb
place: $(BUILD)/6_place_detail.odb $(BUILD)/6_place_detail.png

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
# Outline, macros and pins are computed from the netlist, then laid down with the taps.
$(BUILD)/2_floorplan.sig: $(BUILD)/1_synth.v flow/floorplan.py flow/floorplan.tcl $(LAYOUT_INPUTS)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sig
	$(PYTHON) flow/floorplan.py $(BUILD)/1_synth.v $(BUILD)/1_synth_area.rpt \
	    $(BUILD)/floorplan_plan.tcl $(BUILD)/floorplan_plan.json
	$(RUN_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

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

$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ \
	    openroad -gui -no_splash flow/picture.tcl > $(BUILD)/logs/$*_picture.log 2>&1
	test -s $@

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

# The bad case must fail, and for the reasons that it was made with.
check_floorplan_bad:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
	    --plan tests/cases/bad_floorplan.json > build/check_floorplan_bad.log 2>&1
	grep -q 'orientation' build/check_floorplan_bad.log
	grep -q 'pin side' build/check_floorplan_bad.log

ci:
	bash .ci/run

# PROTOCOL MODELS
# Run outside CI: the message model alone takes about a minute and a half.
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

FORCE:

include checks.mk
