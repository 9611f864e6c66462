# -----------------------------------------------------------------------------
# route.tcl
# Global route, repair, fill and detailed route
# -----------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/flm_slice/report.tcl
read_db $::env(IN)
read_libraries
set_parasitics
set_slice_layers
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)

# Shift paths keep their hold repair, as in the tree stage
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# A quarter of each layer is kept for the grid and the vias, as at placement
set_global_routing_layer_adjustment M2-M6 $::env(SLICE_LAYER_ADJUSTMENT)

pin_access
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair against the routed wires
# -----------------------------------------------------------------------------

# Slew and capacitance keep a margin (%) against their limits where one is
# set, because extraction can read a long net slower than global routing
# does. Without one the command runs as in release 1.0.
if {$::env(SLICE_SLEW_MARGIN) > 0} {
    repair_design -slew_margin $::env(SLICE_SLEW_MARGIN)
} else {
    repair_design
}
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN)

# Moved and new cells are legalized, and only their nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
write_stage_report global_route $::env(REPORTS)
report_worst_slack -min

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and no diode cell, so the
# check must find nothing and there is nothing to repair.
if {[check_antennas -report_file $::env(REPORTS)/antenna_global_route.rpt]} {
    error "antenna violations after global route"
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Every gap in the rows is filled before detailed routing, so that the
# router sees the final rows. No decap cells: added around routed wires they
# can break spacing, and the static drop does not need them. The placer
# needs fill of each Vt flavour, to match the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Detailed routing starts only on a clean global route and nearly met timing
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $::env(SLICE_ROUTE_SLACK_LIMIT)} {
    write_db $::env(GLOBAL_ROUTE_DB)
    error "worst setup slack $worst ps at global route, below $::env(SLICE_ROUTE_SLACK_LIMIT) ps"
}
write_db $::env(GLOBAL_ROUTE_DB)

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Layers as set for the slice: signals on M2 to M6, with M1 for pin access
detailed_route \
    -output_drc $::env(REPORTS)/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

if {[check_antennas -report_file $::env(REPORTS)/antenna_route.rpt]} {
    error "antenna violations after detailed route"
}
global_connect

write_db $::env(OUT)
