# -----------------------------------------------------------------------------
# route.tcl
# Global route, repair, fill and detailed route
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/jishui_flm/late_setup.tcl
set_repair_margins

# Shift paths keep their hold repair, as in the tree stage
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Signals on M2 to M7 and clocks on M4 to M7. The slices' abstracts obstruct
# M1 to M6, so M7 is the only layer that crosses them. The router already
# counts the grid's shapes as blockages, and only a small share of each
# layer is kept besides: the quarter kept at placement overflowed the west
# mouth, where the ingress registers and their hold buffers stand, by 157,
# 0.15 by 27 and 0.10 by 6, all on M2 and M4 there.
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUSTMENT)

pin_access
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair against the routed wires
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)

# Moved and new cells are legalized, and only their nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
write_stage_report global_route $::env(REPORTS)
report_clock_trees global_route $::env(REPORTS) $slice_report_lib

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and no diode cell, so the
# check must find nothing and there is nothing to repair
if {[check_antennas -report_file $::env(REPORTS)/antenna_global_route.rpt]} {
    error "antenna violations after global route"
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Every gap in the rows is filled before detailed routing, so that the
# router sees the final rows. No decap cells: added around routed wires they
# can break spacing, and the static drop does not need them. Each Vt flavour
# has its own fill, to match the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Detailed routing starts only on nearly met timing
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
write_db $::env(GLOBAL_ROUTE_DB)
if {$worst < $::env(TOP_ROUTE_SLACK_LIMIT)} {
    error "worst setup slack $worst ps at global route, below $::env(TOP_ROUTE_SLACK_LIMIT) ps"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route \
    -output_drc $::env(REPORTS)/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

if {[check_antennas -report_file $::env(REPORTS)/antenna_route.rpt]} {
    error "antenna violations after detailed route"
}
global_connect

write_db $::env(OUT)
