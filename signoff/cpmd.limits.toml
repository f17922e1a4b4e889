# --------------------------------------------------------------------
# cpmd.limits.toml  Sign-off limits of the CPM detector block
# --------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000               # twice the planned 80,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.741
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

# --------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 0.482]
output_ns = [0.0, 0.482]

[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_ns  = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 4.0]

# --------------------------------------------------------------------
# Memory power
# --------------------------------------------------------------------

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 2.0

# --------------------------------------------------------------------
# Throughput, two engines
# --------------------------------------------------------------------

[[goal]]
figure = "bench_pass_cycles"
max    = 608

[[goal]]
figure = "bench_codeword_cycles"
max    = 7680

# --------------------------------------------------------------------
# Outline, fixed at RTL freeze (56% starting utilization)
# --------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 71300
