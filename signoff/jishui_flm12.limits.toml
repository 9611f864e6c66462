# -----------------------------------------------------------------------------
# jishui_flm12.limits.toml
# Sign-off limits of the twelve-user derivative's top level
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000

# Static drop, the top's share of the 3% budget
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Power assumed for each SRAM
[power]
macro_mw.fakeregfile_128x64 = 3.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.868
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_axis"
modes          = ["func"]
period_ns      = 1.666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# External delays in ps that stay fixed when the core clock rises
[[timing.port]]
name      = "s_axis_tready"
modes     = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 0.750]

[[timing.port]]
name      = "dac_*"
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = "epoch_*"
modes    = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Tester I/O during shift
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# -----------------------------------------------------------------------------
# Throughput
# -----------------------------------------------------------------------------

# One summed sample per core clock
[[goal]]
figure = "bench_dac_samples_per_kcycle"
min    = 1000

# One interpolated sample per user per core clock
[[goal]]
figure = "user_samples_per_kcycle_each"
value  = "bench_user_samples_per_kcycle / bench_users"
min    = 1000

# Three users in each of the four slices
[[goal]]
figure = "bench_users"
min    = 12

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Four derivative slices, the 18.09 um spine and channels of at most 10 um,
# fixed by the first routed derivative top (210.762 x 297.000 um)
[[goal]]
figure = "die_area_um2"
max    = 62597
