# -----------------------------------------------------------------------------
# route_probe.tcl
# Detailed route of a routed database with no edit, to see what the router
# holds against wires it routed itself
# -----------------------------------------------------------------------------

# Run from the project's root with the platform's settings in the
# environment, for example:
#   make USERS_PER_SLICE=3 route-probe PROBE_IN=build/jishui_flm12_1200/base.odb \
#       PROBE_OUT=build/probe PROBE_CLEAR_NDR=1
# The first iteration's count is the figure; two iterations are run.

source flow/common/platform.tcl
source eco/round.tcl
read_db $::env(IN)
read_libraries
set_top_layers

if {$::env(CLEAR_NDR)} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "Non-default rule taken off $cleared nets"
}

file mkdir $::env(OUT)
detailed_route -output_drc $::env(OUT)/drc.rpt -droute_end_iter 1 -verbose 1
