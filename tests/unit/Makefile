ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OUT := $(ROOT)/build/unit

RTL := $(addprefix $(ROOT)/rtl/, ioca_pkg.sv clock_gate.sv sync_cell.sv reset_sync.sv \
	sram_bist_check.sv sram_256x128.sv sram_256x64.sv sram_64x256.sv sram_64x28.sv sram_rf_64x64.sv \
	mbist.sv apb_regs.sv)
CELLS := $(wildcard $(ROOT)/tests/unit/*_ASAP7_75t_*.sv)
MACROS := $(wildcard $(ROOT)/tb/macros/*.sv)
WAIVERS := $(ROOT)/tests/unit/lint.vlt
TOPS := clock_gate sync_cell reset_sync sram_256x128 sram_256x64 sram_64x256 sram_64x28 sram_rf_64x64 mbist apb_regs

SIM := verilator --binary --timing -j 4 --timescale 1ns/1ps --x-assign unique --x-initial unique \
	-Wno-INITIALDLY -Wno-ZERODLY $(WAIVERS)
RUN := +verilator+rand+reset+2

.PHONY: all lint cells sram mbist apb

all: lint cells sram mbist apb

lint:
	for top in $(TOPS); do \
	  verilator --lint-only -Wall --timescale 1ns/1ps $(WAIVERS) $(RTL) $(CELLS) $(MACROS) --top-module $$top || exit 1; \
	done

$(OUT)/%/tb: $(RTL) $(CELLS) $(MACROS) $(ROOT)/tests/unit/%_tb.sv
	mkdir -p $(OUT)/$*
	$(SIM) $(RTL) $(CELLS) $(MACROS) $(ROOT)/tests/unit/$*_tb.sv --top-module $*_tb --Mdir $(OUT)/$*/obj -o ../tb

cells: $(OUT)/cells/tb
	$< $(RUN) | tee $(OUT)/cells/run.log
	grep -q '^PASS' $(OUT)/cells/run.log

sram: $(OUT)/sram/tb
	$< $(RUN) | tee $(OUT)/sram/run.log
	grep -q '^PASS' $(OUT)/sram/run.log

apb: $(OUT)/apb_regs/tb
	$< $(RUN) | tee $(OUT)/apb_regs/run.log
	grep -q '^PASS' $(OUT)/apb_regs/run.log

# A clean run, a stuck bit in each macro in turn, and a run that must fail
# because the bench is told to expect no fault.
mbist: $(OUT)/mbist/tb
	$< $(RUN) | tee $(OUT)/mbist/clean.log
	grep -q '^PASS' $(OUT)/mbist/clean.log
	for macro in 0 1 2 3 4 5 6 7 8 9 10 11; do \
	  $< $(RUN) +fault_macro=$$macro +fault_word=$$((macro * 5)) +fault_bit=$$((macro * 2)) +fault_value=$$((macro % 2)) \
	    > $(OUT)/mbist/fault$$macro.log; \
	  grep -q '^PASS' $(OUT)/mbist/fault$$macro.log || exit 1; \
	done
	! $< $(RUN) +fault_macro=7 +expect_macro=-1 > $(OUT)/mbist/unexpected.log
	grep -q 'fail 1' $(OUT)/mbist/unexpected.log
