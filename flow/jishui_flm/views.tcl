# -----------------------------------------------------------------------------
# views.tcl
# Timing model of one corner, or the abstract
# -----------------------------------------------------------------------------

source flow/common/platform.tcl
read_db $::env(IN)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
    exit
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# One corner in the session, with the slice's model of that corner
read_libraries
read_liberty $::env(SLICE_LIB)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# The model is written from the functional constraints without the port
# driving cell, which write_timing_model would count into every arc
set file [open $::env(TOP_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set file [open $::env(VIEW_SDC) w]
puts $file $constraints
close $file
read_sdc $::env(VIEW_SDC)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(LIBRARY) -cell_name jishui_flm $::env(LIB)
