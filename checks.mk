# PROJECT CHECKS
# The targets that the sign-off command does not measure, judged on the latest database and netlist the flow has
# written. Each check leaves a report under build/checks and fails on a missed target or on an input it cannot read.
CHECKS := build/checks
CHECK_DEF ?= $(lastword $(sort $(wildcard $(BUILD)/[0-9]_*.def)))
CHECK_SPEF ?= $(wildcard $(basename $(CHECK_DEF)).spef)
CHECK_NETLIST ?= $(lastword $(sort $(wildcard $(BUILD)/[0-9]_*.v)))
# Power takes the layout of the netlist's own stage, so that the activity of every pin lands on the same cells.
CHECK_POWER_DEF ?= $(basename $(CHECK_NETLIST)).def
CHECK_POWER_SPEF ?= $(wildcard $(basename $(CHECK_NETLIST)).spef)
CHECK_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
CHECK_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
CHECK_STITCH_LOG ?= $(BUILD)/logs/5_place_global.log
CHECK_DESIGN ?= design.json
SIM_FOUR_STATE ?= tools/sim_four_state.sh
export SIM_FOUR_STATE
CHECK_NAMES := clock_tree slvt clock_gating power sram_idle mbist outputs_known scan
CHECK_TARGETS := $(addprefix check_,$(CHECK_NAMES))

.PHONY: checks checks_bad power_breakdown $(CHECK_TARGETS)

# Every check runs even after one fails, and the summary lists each report's figures.
checks:
	@mkdir -p $(CHECKS)
	@rm -f $(addprefix $(CHECKS)/,$(addsuffix .rpt,$(CHECK_NAMES)))
	-@$(MAKE) --no-print-directory -k $(CHECK_TARGETS)
	@echo "=== checks on $(CHECK_DEF), $(CHECK_POWER_DEF) and $(CHECK_NETLIST)"
	@status=0; for name in $(CHECK_NAMES); do \
	  if [ -f $(CHECKS)/$$name.rpt ]; then grep -E '^(PASS|FAIL)' $(CHECKS)/$$name.rpt | sed "s/^/$$name: /"; \
	  else echo "$$name: FAIL no report"; status=1; fi; \
	  ! grep -q '^FAIL' $(CHECKS)/$$name.rpt 2>/dev/null || status=1; \
	done; exit $$status

# CLOCK TREE
check_clock_tree:
	$(PYTHON) scripts/check_clock_tree.py --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	    --sdc $(FLOW_SDC) --report $(CHECKS)/clock_tree.rpt

# CELLS
check_slvt:
	$(PYTHON) scripts/check_slvt.py --netlist $(CHECK_NETLIST) --macros $(MACROS) --report $(CHECKS)/slvt.rpt

check_clock_gating:
	$(PYTHON) scripts/check_clock_gating.py --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) \
	    --report $(CHECKS)/clock_gating.rpt

# NETLIST SIMULATION
# The kit's simulation models exist for RVT only, so a copy of the netlist names the RVT cell of each LVT and SLVT
# cell, which has the same function. Each bench run records every top-level net of the netlist.
CHECK_SIM := $(CHECKS)/sim
CHECK_BENCH := $(CHECK_DESIGN) $(wildcard tb/*.sv tb/*.svh tb/macros/*.sv) scripts/simulate.py scripts/checks_bench.sv

# The copy is remade whenever the latest netlist is another file, even an older one.
$(CHECK_SIM)/netlist.source: FORCE
	@mkdir -p $(CHECK_SIM)
	@echo '$(CHECK_NETLIST)' | cmp -s - $@ || echo '$(CHECK_NETLIST)' > $@

$(CHECK_SIM)/netlist.v: $(CHECK_NETLIST) $(CHECK_SIM)/netlist.source
	sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' $< > $@

$(CHECK_SIM)/%.vcd: $(CHECK_SIM)/netlist.v $(CHECK_BENCH)
	$(PYTHON) scripts/simulate.py --netlist $< --models $(CHECK_MODELS) --design $(CHECK_DESIGN) --plusargs "+test=$*" \
	    --out $(CHECK_SIM)/$*

$(CHECK_SIM)/scan.log: $(CHECK_SIM)/netlist.v $(CHECK_BENCH) scripts/scan_shift_tb.sv
	$(PYTHON) scripts/simulate.py --netlist $< --models $(CHECK_MODELS) --design $(CHECK_DESIGN) --top scan_shift_tb \
	    --out $(CHECK_SIM)/scan

# POWER AND SRAM ENABLES
check_power: $(addprefix $(CHECK_SIM)/,workload.vcd quarter.vcd idle.vcd)
	$(PYTHON) scripts/check_power.py --def $(CHECK_POWER_DEF) $(if $(CHECK_POWER_SPEF),--spef $(CHECK_POWER_SPEF)) \
	    --sdc $(FLOW_SDC) --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) \
	    $(foreach run,workload quarter idle,--run $(run) $(CHECK_SIM)/$(run).log $(CHECK_SIM)/$(run).vcd) \
	    --full workload --limit-pct idle 15 --limit-pct quarter 40 --report $(CHECKS)/power.rpt

# Where the power of each run goes, by class and by unit, from the windows that check_power has cut. It judges
# nothing, so it runs after check_power and apart from the checks.
power_breakdown:
	$(PYTHON) scripts/power_breakdown.py --def $(CHECK_POWER_DEF) $(if $(CHECK_POWER_SPEF),--spef $(CHECK_POWER_SPEF)) \
	    --sdc $(FLOW_SDC) --netlist $(CHECK_NETLIST) --lef $(CHECK_LEFS) --macros $(MACROS) \
	    $(foreach run,workload quarter idle,--run $(run) $(CHECKS)/power/$(run).vcd) \
	    --full workload --report $(CHECKS)/power_breakdown.rpt

check_sram_idle: $(addprefix $(CHECK_SIM)/,idle.vcd workload.vcd)
	$(PYTHON) scripts/check_sram_idle.py --netlist $(CHECK_NETLIST) --macros $(MACROS) \
	    $(foreach run,idle workload,--run $(run) $(CHECK_SIM)/$(run).log $(CHECK_SIM)/$(run).vcd) \
	    --report $(CHECKS)/sram_idle.rpt

# MBIST, OUTPUTS AFTER RESET AND SCAN SHIFT
check_mbist: $(CHECK_SIM)/mbist.vcd
	$(PYTHON) scripts/check_mbist.py --netlist $(CHECK_NETLIST) --macros $(MACROS) \
	    --log $(CHECK_SIM)/mbist.log --vcd $< --report $(CHECKS)/mbist.rpt

check_outputs_known: $(CHECK_SIM)/resets.vcd
	$(PYTHON) scripts/check_outputs_known.py --netlist $(CHECK_NETLIST) --log $(CHECK_SIM)/resets.log --vcd $< \
	    --report $(CHECKS)/outputs_known.rpt

check_scan: $(CHECK_SIM)/scan.log
	$(PYTHON) scripts/check_scan.py --netlist $(CHECK_NETLIST) --log $< --stitch-log $(CHECK_STITCH_LOG) \
	    --report $(CHECKS)/scan.rpt

# BAD CASES
# Each check must fail on an input made to break its target, and for that reason.
CHECK_BAD := $(CHECKS)/bad
CHECK_CASES := tests/cases

checks_bad: workload_ir_bad check_pin_table_bad
	@mkdir -p $(CHECK_BAD)
	! $(PYTHON) scripts/check_clock_tree.py --def $(CHECK_CASES)/clock_skewed.def \
	    --spef $(CHECK_CASES)/clock_skewed.spef --sdc $(CHECK_CASES)/clock_skewed.sdc \
	    --report $(CHECK_BAD)/clock_tree.rpt
	grep -q '^FAIL insertion_delay_SS' $(CHECK_BAD)/clock_tree.rpt
	grep -q '^FAIL skew_FF' $(CHECK_BAD)/clock_tree.rpt
	! $(PYTHON) scripts/check_slvt.py --netlist $(CHECK_CASES)/slvt_heavy.v --macros $(MACROS) \
	    --report $(CHECK_BAD)/slvt.rpt
	grep -q '^FAIL slvt_pct' $(CHECK_BAD)/slvt.rpt
	! $(PYTHON) scripts/check_clock_gating.py --netlist $(CHECK_CASES)/ungated_flops.v --lef $(CHECK_LEFS) \
	    --report $(CHECK_BAD)/clock_gating.rpt
	grep -q '^FAIL gated_flops_pct 25.0%' $(CHECK_BAD)/clock_gating.rpt
	! $(PYTHON) scripts/check_power.py --def $(CHECK_CASES)/clock_skewed.def \
	    --spef $(CHECK_CASES)/clock_skewed.spef --sdc $(CHECK_CASES)/clock_skewed.sdc \
	    --netlist $(CHECK_CASES)/clock_skewed.v --lef $(CHECK_LEFS) \
	    $(foreach run,workload quarter idle,--run $(run) $(CHECK_CASES)/power_flat.log $(CHECK_CASES)/power_flat.vcd) \
	    --full workload --limit-pct idle 15 --limit-pct quarter 40 --report $(CHECK_BAD)/power.rpt
	grep -q '^FAIL idle_power_pct' $(CHECK_BAD)/power.rpt
	grep -q '^FAIL quarter_power_pct' $(CHECK_BAD)/power.rpt
	! $(PYTHON) scripts/check_sram_idle.py --netlist $(CHECK_CASES)/sram_enable_idle.v --macros $(MACROS) \
	    $(foreach run,idle workload,--run $(run) $(addprefix $(CHECK_CASES)/sram_enable_idle.,log vcd)) \
	    --report $(CHECK_BAD)/sram_idle.rpt
	grep -q '^FAIL sram_enables_idle_idle' $(CHECK_BAD)/sram_idle.rpt
	! $(PYTHON) scripts/check_mbist.py --netlist $(CHECK_CASES)/mbist_missed_macro.v --macros $(MACROS) \
	    --log $(CHECK_CASES)/mbist_missed_macro.log --vcd $(CHECK_CASES)/mbist_missed_macro.vcd \
	    --report $(CHECK_BAD)/mbist.rpt
	grep -q '^FAIL run0_apb_macros_tested' $(CHECK_BAD)/mbist.rpt
	grep -q '^FAIL runs_from_pins' $(CHECK_BAD)/mbist.rpt
	! $(PYTHON) scripts/check_outputs_known.py --netlist $(CHECK_CASES)/outputs_unknown.v \
	    --log $(CHECK_CASES)/outputs_unknown.log --vcd $(CHECK_CASES)/outputs_unknown.vcd \
	    --report $(CHECK_BAD)/outputs_known.rpt
	grep -q 'fab_req_opcode: unknown' $(CHECK_BAD)/outputs_known.rpt
	! $(PYTHON) scripts/check_scan.py --netlist $(CHECK_CASES)/scan_miscounted.v \
	    --log $(CHECK_CASES)/scan_miscounted.log --stitch-log $(CHECK_CASES)/scan_miscounted_stitch.log \
	    --chains 2 --report $(CHECK_BAD)/scan.rpt
	grep -q '^FAIL chain1_length 7' $(CHECK_BAD)/scan.rpt
	@echo "checks_bad: every check failed on its bad case"

# POWER AND IR DROP OF EACH LOAD
# The sign-off command's power and ir checks on the sustained window of each load run, one output folder a run,
# then the table of their figures, with the full-load drop scaled to 1.25 times its power.
WORKLOADS := workload quarter idle
WORKLOAD_THREADS ?= 1
WORKLOAD_IR_RUNS := $(addprefix workload_ir_,$(WORKLOADS))

.PHONY: workload_ir $(WORKLOAD_IR_RUNS) workload_ir_bad

workload_ir: $(WORKLOAD_IR_RUNS)
	$(PYTHON) scripts/workload_ir.py $(foreach run,$(WORKLOADS),--run $(run) build/signoff/ir_$(run)) \
	    --table $(CHECKS)/workload_ir.rst --report $(CHECKS)/workload_ir.rpt

# A failed run still leaves its report, which the table then rejects.
$(WORKLOAD_IR_RUNS): workload_ir_%:
	@mkdir -p build/signoff
	signoff run signoff/$(TOP)_workloads.toml -D build=$(BUILD) -D workload=$* -j $(WORKLOAD_THREADS) \
	    --only power,ir --out build/signoff/ir_$* > build/signoff/ir_$*.log 2>&1 || true
	tail -n 12 build/signoff/ir_$*.log

workload_ir_bad:
	@mkdir -p $(CHECK_BAD)
	! $(PYTHON) scripts/workload_ir.py $(foreach run,$(WORKLOADS),--run $(run) $(CHECK_CASES)/workload_ir/$(run)) \
	    --table $(CHECK_BAD)/workload_ir.rst --report $(CHECK_BAD)/workload_ir.rpt
	grep -q '^FAIL drop_VSS_quarter' $(CHECK_BAD)/workload_ir.rpt
	grep -q '^FAIL run_idle' $(CHECK_BAD)/workload_ir.rpt

# PIN TABLE
# The integration note's pin table and the list of every signal pin beside it are written from the routed DEF.
PIN_TABLE := --def $(BUILD)/$(FINAL_STAGE).def --doc doc/integration.rst --csv doc/ioca_pins.csv

.PHONY: pin_table check_pin_table check_pin_table_bad

pin_table:
	$(PYTHON) scripts/pin_table.py $(PIN_TABLE)

check_pin_table:
	$(PYTHON) scripts/pin_table.py --check $(PIN_TABLE)

# A pin inside the die must stop the table.
check_pin_table_bad:
	@mkdir -p $(CHECK_BAD)
	! $(PYTHON) scripts/pin_table.py --check --def $(CHECK_CASES)/pins_off_edge.def --doc doc/integration.rst \
	    --csv doc/ioca_pins.csv > $(CHECK_BAD)/pin_table.log 2>&1
	grep -q 'rst_n at (12.042, 62.364) is not on an edge' $(CHECK_BAD)/pin_table.log

# MUTANT 107
# The AXI ingress against a copy with the sign-off's mutant 107, proven by k-induction from any state the two
# copies share, then a cover run that fills the queue, pops it while full and sees the copies' fourth places
# differ. Every task must pass; an undecided proof, a time-out or an error fails the target.
PROVE_107 := build/prove_mutant_107
.PHONY: prove_mutant_107 prove_mutant_107_bad
prove_mutant_107:
	$(PYTHON) scripts/prove_mutant_107.py --jobs 2 m107 m107_reach | tee $(PROVE_107).log

# The bad cases: the same proof on a copy that writes the third place, and on one that writes the fourth place
# inverted, must not close. The copy that writes the third place must show a valid head with other has-beats at
# the port, and mutant 107 itself must show at the port while the head is empty.
prove_mutant_107_bad:
	! $(PYTHON) scripts/prove_mutant_107.py --jobs 2 third inverted third_ports m107_empty_head \
	    > $(PROVE_107)_bad.log 2>&1
	grep -q '^prove_mutant_107: third (change third): UNKNOWN .*failed: same_has_in_use' $(PROVE_107)_bad.log
	grep -q '^prove_mutant_107: inverted (change inverted): UNKNOWN .*failed: same_has_in_use' $(PROVE_107)_bad.log
	grep -q '^prove_mutant_107: third_ports (change third): FAIL .*failed: same_lreq_has$$' $(PROVE_107)_bad.log
	grep -q '^prove_mutant_107: m107_empty_head (change 107): FAIL .*failed: same_lreq_has_empty$$' $(PROVE_107)_bad.log

# ECO MARGINS ON THE SIGN-OFF EXTRACTION
# The ECO stage judges its margins on sign-off's extraction of the routed block with its own extraction of the
# nets it touched laid over it. Here the view stage's database is timed on sign-off's extraction of that stage
# itself, the hand-off SPEF, setup at SS and hold at FF, one corner a session, against the same margins.
MARGIN_DIR := $(BUILD)/reports/eco_margins
MARGIN_SUMMARIES := $(MARGIN_DIR)/SS_summary.txt $(MARGIN_DIR)/FF_summary.txt
check_margins = $(PYTHON) scripts/check_eco_margins.py --setup $(MARGIN_DIR)/SS_summary.txt \
    --hold $(MARGIN_DIR)/FF_summary.txt --setup-margin $(1) --hold-margin $(2)
.PHONY: eco_margins eco_margins_bad
$(MARGIN_DIR)/%_summary.txt: $(HANDOFF)/$(TOP)_%.spef scripts/timing_record.tcl flow/clock_report.tcl $(SDC_FILES)
	@mkdir -p $(MARGIN_DIR)
	RECORD_CORNER=$* RECORD_STAGE=$(VIEW_STAGE) RECORD_DIR=$(MARGIN_DIR) RECORD_SPEF=$(HANDOFF)/$(TOP)_$*.spef \
	    $(RUN_LAYOUT) scripts/timing_record.tcl > $(MARGIN_DIR)/$*.log 2>&1

eco_margins: $(MARGIN_SUMMARIES)
	$(call check_margins,$(ECO_SETUP_MARGIN_PS),$(ECO_HOLD_MARGIN_PS)) | tee $(MARGIN_DIR)/check.rpt

# The bad cases: a hold margin above every mode's slack, and a summary without the mbist line.
eco_margins_bad: $(MARGIN_SUMMARIES)
	@mkdir -p $(CHECK_BAD)
	! $(call check_margins,$(ECO_SETUP_MARGIN_PS),100) > $(CHECK_BAD)/eco_margins.log 2>&1
	grep -q '^FAIL func hold at FF: .* (margin 100 ps)' $(CHECK_BAD)/eco_margins.log
	grep -v '^mbist' $(MARGIN_DIR)/FF_summary.txt > $(CHECK_BAD)/FF_summary.txt
	! $(PYTHON) scripts/check_eco_margins.py --setup $(MARGIN_DIR)/SS_summary.txt --hold $(CHECK_BAD)/FF_summary.txt \
	    --setup-margin 0 --hold-margin 0 > $(CHECK_BAD)/eco_margins_short.log 2>&1
	grep -q '^FAIL .*FF_summary.txt has no line for mbist' $(CHECK_BAD)/eco_margins_short.log

