# -----------------------------------------------------------------------------
# flm12_slice.toml
# Sign-off configuration of the twelve-user slice
# -----------------------------------------------------------------------------

include = "signoff/flm12_slice.limits.toml"
design  = "designs/flm12_slice.json"

[files]
synth = "build/flm12_slice/synth.v"
odb   = "build/flm12_slice/final.odb"
gds   = "build/flm12_slice/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/flm_slice/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/flm_slice/scan_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The slice keeps 40% of each period between its pin and its pin register, and
# the top has the other 60% between its own register and the slice pin.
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
input_ns  = [0.0, 0.5208]
output_ns = [0.0, 0.5208]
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
