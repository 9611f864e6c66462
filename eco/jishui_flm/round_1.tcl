# -----------------------------------------------------------------------------
# round_1.tcl
# First timing ECO round of the top level
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/jishui_flm/late_setup.tcl
source eco/round.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner [string tolower $corner] $::env(SPEF_$corner)
}

# Shift paths keep their hold repair, as in the route stage
unset_case_analysis [get_ports scan_en]

write_round_report round_1_start $::env(REPORTS)

# -----------------------------------------------------------------------------
# Routing settings of the route stage
# -----------------------------------------------------------------------------

# Where ECO_CLEAR_NDR is 1, the clock nets' non-default rule (double
# spacing) is taken off first. Read afresh, the routed derivative top holds
# it against the rails and the pins of the tree's own cells at 60 to 68
# places, which the router cannot clear, while the same wires pass its
# default rules. The router reads each net's rule when pin access starts, so
# the rule comes off before that.
if {$::env(ECO_CLEAR_NDR)} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "Non-default rule taken off $cleared nets"
}

remove_fillers
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUSTMENT)
pin_access
global_route -start_incremental

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

set_clock_tree_dont_touch 1
set start [take_snapshot]

# The slices' outputs get the route stage's extra hold margin while the
# round repairs
set_repair_margins

# Faster Vt and larger drive in place first, then buffers and clones for
# what is left. Pin swaps and buffer removal are left out, since they rewire
# nets that need no change.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup" \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(ECO_CELL_SHARE)

# Back to the SDC's early cell derate for the reports
set_timing_derate -early -cell_delay 0.95 [get_cells -filter "ref_name == flm_slice" *]

# -----------------------------------------------------------------------------
# Legalization and wires of the changed nets
# -----------------------------------------------------------------------------

set locked [lock_unchanged $start]
detailed_placement
release_locked $locked
check_placement -verbose

set changes [compare_with $start]
check_changes $changes 1 $::env(REPORTS)/round_1_changes.rpt

foreach net [dict get $changes nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/round_1_congestion.rpt

# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------

file delete -force $::env(REPORTS)/round_1_drc.rpt
detailed_route_with_retry 3 \
    -output_drc $::env(REPORTS)/round_1_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
require_clean_route $::env(REPORTS)/round_1_drc.rpt

if {[check_antennas -report_file $::env(REPORTS)/round_1_antenna.rpt]} {
    error "antenna violations after detailed route"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

set_clock_tree_dont_touch 0
write_db $::env(OUT)

# -----------------------------------------------------------------------------
# Parasitics for the next round
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(CORNERS) {
    write_spef $::env(SPEF_OUT_$corner)
    read_spef -corner [string tolower $corner] $::env(SPEF_OUT_$corner)
}
write_round_report round_1 $::env(REPORTS)
