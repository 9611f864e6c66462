# -----------------------------------------------------------------------------
# flm12_slice.limits.toml
# Sign-off limits of the twelve-user derivative's slice
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 56000

# Static drop, the slice's share of the 3% budget
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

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
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Slice rectangle at 3:2 and 56% utilization, fixed by the first routed
# derivative slice (96.336 x 144.720 um)
[[goal]]
figure = "die_area_um2"
max    = 13942
