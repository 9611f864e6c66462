# -----------------------------------------------------------------------------
# scan_shift.sdc
# Shift constraints of the small top
# -----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

set_input_delay  -clock clk -max 4000 [get_ports data_in]
set_input_delay  -clock clk -min 200  [get_ports data_in]
set_output_delay -clock clk -max 4000 [get_ports data_out]
set_output_delay -clock clk -min 0    [get_ports data_out]
