kind = "block"
kit = "asap7"
cells = 96000    # ceiling, twice the planned 48,000

[limits]
ir_drop_pct = 2.4    # 3% at 1.25 times full-load power

# MAIN CLOCK
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# APB CLOCK
[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# PORT BUDGETS
[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "fab_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "apb_p*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACRO POWER FOR IR
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_64x28 = 1.5

[routing]
top_layer = "M7"

# THROUGHPUT
[[goal]]
figure = "bench_merge_cycles_per_1000_lines"
max = 3000

# OUTLINE
# Fixed at RTL freeze: a 3:2 core of 226.80 x 151.20 um at 54% utilization, in a die of 231.12 x 155.52 um.
[[goal]]
figure = "die_area_um2"
max = 35944
