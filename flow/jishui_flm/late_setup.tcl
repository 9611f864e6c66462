# -----------------------------------------------------------------------------
# late_setup.tcl
# Session setup of the top's stages after placement
# -----------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/jishui_flm/clock.tcl
source flow/jishui_flm/stage_report.tcl
read_db $::env(IN)
read_libraries

# Slice timing models, one for each loaded corner. Each was written in a
# session with its own corner alone, so its clock-to-output is that corner's.
set several [expr {[llength $::env(CORNERS)] > 1}]
foreach corner $::env(CORNERS) {
    set select [expr {$several ? [list -corner [string tolower $corner]] : {}}]
    read_liberty {*}$select $::env(SLICE_LIB_$corner)
}

# The first corner's model gives the slices' inside arrivals in the reports
set slice_report_lib $::env(SLICE_LIB_[lindex $::env(CORNERS) 0])

set_parasitics
set_top_layers

# Stages after the tree set ::clock_tree_built before this file
read_sdc $::env(TOP_SDC)

# Flow-only slew limit, 40 ps inside sign-off's 320 ps at SS: the routed wires
# of each seg_wr_data bit, which reaches all four slices, read 339 ps at
# sign-off where the placement estimate had passed (top_signoff_1). The SDC
# itself sets no transition limit.
set_max_transition 280 [current_design]

# Repair margin on the slices' outputs, for the repair stages only. Flat
# timing read hold from the slices' output registers into the adder tree's
# capture registers 12 ps worse than the slice's model did (-11.2 ps against
# +0.9 ps at FF, top_route_1), and the same paths lost 9 ps of hold from
# global route to extraction, which the hold margin covers for every path.
# The model's early arcs get 10% more derate than the SDC's, about 21 ps on a
# 210 ps clock-to-output at FF, so that these paths keep about 10 ps flat.
proc set_repair_margins {} {
    set_timing_derate -early -cell_delay 0.85 [get_cells -filter "ref_name == flm_slice" *]
}
