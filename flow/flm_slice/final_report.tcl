# -----------------------------------------------------------------------------
# final_report.tcl
# Timing, clocks and layout figures of the routed slice
# -----------------------------------------------------------------------------

source flow/common/platform.tcl
source flow/flm_slice/report.tcl
source flow/flm_slice/clock.tcl
read_db $::env(IN)
read_libraries
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

set mode $::env(MODE)

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in scan_shift every lane register would go untimed and the report
# would miss their paths, which sign-off times. Each gate's own test enable
# is set to 0 here instead, which leaves its enable free and lets the clock
# through. Without this the 1.2 GHz slice read shift hold at +14.8 ps against
# sign-off's +4.9 ps, a lane register into a scan input.
if {$mode eq "scan_shift"} {
    foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
        set_case_analysis 0 [get_pins [get_full_name $cell]/SE]
    }
}
set corner $::env(CORNER)
set file [open $::env(REPORT) w]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

puts $file [format "%-11s %-8s setup WNS %8.1f ps, TNS %9.1f ps, hold WNS %8.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# A timer value that a clock reaches: not infinite and not a number
proc finite {value} {
    return [expr {[string is double -strict $value] && ![string match -nocase *n* $value]}]
}

# Insertion delay and spread of the register clock pins (late arrival), and
# the worst slew at the register clock pins and in the whole network
array set arrivals {}
array set slews {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![finite $arrival]} continue
    foreach clock [get_property $pin clocks] {
        lappend slews([get_name $clock]) [get_property $pin slew_max]
        if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend arrivals([get_name $clock]) $arrival
    }
}
foreach clock [lsort [array names arrivals]] {
    set values $arrivals($clock)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $file [format "%-11s %-8s %-8s insertion %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps, clock pin slew %5.1f ps" \
        $mode $corner $clock $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [expr {$high - $low}] [tcl::mathfunc::max {*}$slews($clock)]]
}
# Registers next to the ports against the mean arrival of their clock
array set means {}
foreach clock [array names arrivals] {
    set means($clock) [expr {[tcl::mathop::+ {*}$arrivals($clock)] / [llength $arrivals($clock)]}]
}
array set port_worst {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_property $port direction] eq "input"} {
        set pins {}
        foreach end [get_fanout -from $port -endpoints_only -flat] {
            set clock_pin [get_pins -quiet [get_name [get_cells -of_objects $end]]/CLK]
            if {[llength $clock_pin]} { lappend pins $clock_pin }
        }
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {![string match */CLK [get_full_name $pin]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![finite $arrival]} continue
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {![info exists means($name)]} continue
            set offset [expr {abs($arrival - $means($name))}]
            if {![info exists port_worst($name)] || $offset > [lindex $port_worst($name) 0]} {
                set port_worst($name) [list $offset [get_full_name $pin]]
            }
        }
    }
}
foreach clock [lsort [array names port_worst]] {
    puts $file [format "%-11s %-8s %-8s port registers within %5.1f ps of the mean (%s)" \
        $mode $corner $clock {*}$port_worst($clock)]
}

set worst 0.0
set worst_pin ""
foreach name [clock_network_pins] {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin $name }
}
puts $file [format "%-11s %-8s network slew %5.1f ps at %s" $mode $corner $worst $worst_pin]
close $file

set paths [regsub {\.rpt(\.tmp)?$} $::env(REPORT) {}].paths.rpt
report_clock_skew -setup -digits 1 > $paths
report_clock_skew -hold -digits 1 >> $paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
puts [exec cat $::env(REPORT)]
