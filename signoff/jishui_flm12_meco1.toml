# -----------------------------------------------------------------------------
# jishui_flm12_meco1.toml
# Metal revision 1 of the twelve-user top level
# -----------------------------------------------------------------------------

include = "signoff/jishui_flm12.limits.toml"
design  = "build/meco1/jishui_flm12.json"

# The patched RTL's own synthesis, which the changed layout must equal
[files]
synth = "build/jishui_flm12_meco1/synth.v"
odb   = "build/jishui_flm12_meco1/final.odb"
gds   = "build/jishui_flm12_meco1/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/jishui_flm/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/jishui_flm/scan_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan ports in the functional mode
# -----------------------------------------------------------------------------

# The scan ports carry nothing while scan_en and scan_mode are 0. They take
# the budgets of the core-clock pins beside them, epoch_strobe in and the
# DAC out, on the clock of their chain.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.40]

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------

# Spare gates are rewired in metal. Every cell, the fill, the pins and the
# tree stay where the routed top has them.
[frozen]
start = "build/jishui_flm12/final.odb"
keep  = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's model of this register file has other port names
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Hand-off views of the routed slice, one Liberty file for each corner, and
# the report of its own sign-off run
[[macro]]
name = "flm_slice"
lef  = "build/flm12_slice/flm_slice.lef"
gds  = "build/flm12_slice/final.gds"
lib  = { slow = "build/flm12_slice/flm_slice_slow.lib", typical = "build/flm12_slice/flm_slice_typical.lib", fast = "build/flm12_slice/flm_slice_fast.lib" }
report = "build/signoff/flm12_slice/report.json"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axis_n"]
to     = ["u_slice*.rst_core_n", "u_slice*.rst_axis_n"]
modes  = ["func"]
reason = "raw reset pins of the hardened slices, which synchronize them in each of their own domains; the slice's own crossings check proves those chains"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axis_n", "rst_ring_n"]
modes  = ["func"]
reason = "raw reset pins, each into a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_segment_store.u_sync_write_gray.d", "u_segment_store.read_gray"]
reason = "Gray-coded segment-queue pointers, each write pointer into clk_core and each read pointer into clk_axis"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_sync_user_enable.d"]
reason = "USER_ENABLE bits into clk_core, each taking effect on its own"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_request", "u_ring_node.axis_request"]
reason = "four-phase status requests, one for each event bit, into clk_ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_acknowledge", "u_ring_node.axis_acknowledge"]
reason = "the synchronized requests return as acknowledges into clk_core and clk_axis"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.epoch_gray"]
reason = "Gray-coded epoch number into clk_ring for the EPOCH register"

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

# No cell is added, removed, moved or resized by the metal change
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
