# -----------------------------------------------------------------------------
# setup.tcl
# Session setup of the top's placement stages
# -----------------------------------------------------------------------------

source flow/common/platform.tcl
read_db $::env(IN)
read_libraries

# The slice's timing model, written from its placed database for this corner.
# Without it the paths into and out of the slices are unconstrained.
set slice_timing_model [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : ""}]
if {$slice_timing_model ne ""} {
    read_liberty $slice_timing_model
} else {
    puts "WARNING: no timing model of flm_slice, slice paths are unconstrained"
}

set_parasitics
set_top_layers
read_sdc $::env(TOP_SDC)

# Flow-only slew limit, 40 ps inside sign-off's 320 ps at SS: the routed wires
# of each seg_wr_data bit, which reaches all four slices, read 339 ps at
# sign-off where the placement estimate had passed (top_signoff_1). The SDC
# itself sets no transition limit.
set_max_transition 280 [current_design]
