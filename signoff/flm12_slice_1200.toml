# -----------------------------------------------------------------------------
# flm12_slice_1200.toml
# Sign-off configuration of the twelve-user slice at 1.2 GHz
# -----------------------------------------------------------------------------

include = "signoff/flm12_slice.limits.toml"

# The design file of the ECO sets clk_core's target to 0.833 ns. The locked
# clock entry of 0.868 ns binds first, so a tighter entry here would not.
design = "eco/flm12_slice/design.json"

# The netlist stays the frozen base's synthesis, which the ECO layout must
# still equal
[files]
synth = "build/flm12_slice/synth.v"
odb   = "build/flm12_slice_1200/final.odb"
gds   = "build/flm12_slice_1200/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/flm_slice/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/flm_slice/scan_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The slice keeps 40% of each period between its pin and its pin register, and
# the top has the other 60% between its own register and the slice pin. The
# clk_axis ports keep the base budgets, and the clk_core ports get 60% of
# 0.833 ns.
[[timing.port]]
name      = "chip_wr_*"
modes     = ["func"]
input_ns  = [0.0, 0.9996]

[[timing.port]]
name      = "scan_in[1]"
modes     = ["func"]
input_ns  = [0.0, 0.9996]

[[timing.port]]
name      = "scan_out[1]"
modes     = ["func"]
output_ns = [0.0, 0.9996]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4998]
output_ns = [0.0, 0.4998]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Tester I/O during shift
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------

# Cells are resized, swapped to another Vt, added and legalized, so placement
# is not kept. The function, the pins and the tree are.
[frozen]
start = "build/flm12_slice/final.odb"
keep  = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's model of this register file has other port names
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axis_n"]
modes  = ["func"]
reason = "raw reset pins, each into a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane*.u_chip_buffer.u_count_sync.d"]
reason = "Gray-coded chip write count of each lane into its clk_core synchronizer"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into chains after placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.8334

# Added and moved cells as a share of the frozen base's placed cells, which
# are the final layout's less the added and plus the removed ones. Placed
# cells are the standard cells with the scan flip-flops, clock tree, port and
# hold buffers, and no taps, fill or SRAMs (55,241 in the base, so at most
# 1,657 cells).
[[goal]]
figure = "cells_added_moved_pct"
value  = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 3
