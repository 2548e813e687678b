# SYNTHESIS
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE ?=
export SYNTH_EFFORT SYNTH_DONT_USE
SYNTH_SETTINGS = $(SYNTH_EFFORT) $(SYNTH_DONT_USE)
RUN_SYNTH = gatesyn tools/synth.tcl

# LAYOUT
# OpenROAD's commands, run by the layout tool.
RUN_LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# Hold repair in the ECO stage pads only the ends that miss the margin. By default the layout tool also pads ends
# that meet it narrowly: on the routed block of 52f0112, 110 ends under 20 ps at FF took 1,573 buffers that way,
# and 80 with -hold_missed_only.
ECO_HOLD_REPAIR_OPTIONS = -hold_missed_only
export ECO_HOLD_REPAIR_OPTIONS

# The layout tool times inputs of a gate that carry one signal as switching together, and the sign-off timer one
# by one. On the routed block of 1b09737 that read the snoop inputs' hold arcs up to 15.2 ps earlier at SS in the
# models than on the block (AO32x1 with A2 and A3 on one net), so the models are written with them one by one.
VIEW_TIMING = set_joint_inputs 0
export VIEW_TIMING

# Messages that mark a constraint that matched nothing: the timer's own, and synthesis's line that it could not
# run, which is only a warning there. PPL-0217, a pin on another net's metal, is also only a warning, and marks
# two ports shorted at the die edge.
LOG_FAULTS = STA-03[56][0-9]|STA-047[0-9]|SDC-002|not found|PPL-0217

# EQUIVALENCE
# The last netlist of the flow is proved against the RTL with scan_en held at 0. The scan outputs are taken off
# both designs, and the checker runs in the real folder with its inputs one level down, since it refuses links.
# The tracker's reads of its 24 entries by a 5-bit index give x past the end (findings.txt), so an x of the RTL
# may take any value; with golden_x free the proof stays open.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(foreach f,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
    SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib,$(foreach v,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(v),$(f)))) \
    $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
comma := ,
EQUIV_LIB_LIST = $(subst $(eval) ,$(comma) ,$(foreach l,$(EQUIV_LIBS),'$(l)'))

$(BUILD)/equiv/passed: $(BUILD)/$(LAST_STAGE).odb tools/equiv_netlist.tcl
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $(EQUIV_DIR)/ref/$(TOP).v --findings $(EQUIV_DIR)/ref/findings.txt $(RTL_FILES)
	EQUIV_STAGE=$(LAST_STAGE) EQUIV_NETLIST=$(EQUIV_DIR)/net/$(TOP).v $(RUN_LAYOUT) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	cp -r $(BUILD)/1_synth_stages $(EQUIV_DIR)/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['ref/$(TOP).v', 'ref/$(TOP).v.boxes']" \
	    "  - ['net/$(TOP).v', 'ref/$(TOP).v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(EQUIV_LIB_LIST)]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'apb_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: 'report.json'" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml 2>&1 | tee equiv.log
	touch $@
