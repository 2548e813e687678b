`verilator_config

// the package serves the whole design
lint_off -rule UNUSEDPARAM -file "*rtl/ioca_pkg.sv"

// only the two CTRL bits are writable
lint_off -rule UNUSEDSIGNAL -file "*rtl/apb_regs.sv" -match "*apb_pwdata*"

// 64-word macros use the low six address bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_64x*.sv" -match "*bist_addr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_rf_64x64.sv" -match "*bist_addr*"

// kit cell models
lint_off -file "*platforms/asap7/verilog/stdcell/*"
