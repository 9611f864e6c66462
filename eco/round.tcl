# -----------------------------------------------------------------------------
# round.tcl
# Shared steps of the timing ECO rounds
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Frozen clock tree
# -----------------------------------------------------------------------------

# Every clock net and every cell that drives one, the clock gates included
proc clock_tree_objects {} {
    set objects {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        lappend objects $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend objects [$iterm getInst] }
        }
    }
    return [lsort -unique $objects]
}

proc set_clock_tree_dont_touch {value} {
    set count 0
    foreach object [clock_tree_objects] {
        $object setDoNotTouch $value
        incr count
    }
    puts "Clock tree dont_touch $value: $count nets and cells"
}

# -----------------------------------------------------------------------------
# Snapshot of the start
# -----------------------------------------------------------------------------

# Master, place and orientation of every instance, and the pins of every
# signal net
proc take_snapshot {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set logic 0
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[is_logic $inst]} { incr logic }
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [net_pins $net]
    }
    return [dict create cells $cells nets $nets logic $logic]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# A master without its Vt suffix: the flavours share one footprint and one
# set of pin shapes
proc footprint {master} {
    regsub {_(SL|L|R)$} $master {} base
    return $base
}

# Logic cells: no taps, fill or macros
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# -----------------------------------------------------------------------------
# Legalization of the changed cells alone
# -----------------------------------------------------------------------------

# Cells of the start with their own footprint are locked, so that only new
# and resized cells move. Returns the cells to release after legalization.
proc lock_unchanged {snapshot} {
    set locked {}
    set cells [dict get $snapshot cells]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set start_master [lindex [dict get $cells $name] 0]
        if {[footprint $start_master] ne [footprint [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc release_locked {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# -----------------------------------------------------------------------------
# Changes against the start
# -----------------------------------------------------------------------------

# Counts of added, moved, resized and Vt-swapped cells, the start's logic
# cells, and the nets whose wires no longer fit their pins
proc compare_with {snapshot} {
    set cells [dict get $snapshot cells]
    set counts [dict create start [dict get $snapshot logic] added 0 moved 0 resized 0 swapped 0 slvt 0 logic 0]
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_logic $inst]} continue
        dict incr counts logic
        set master [[$inst getMaster] getName]
        if {[string match *_SL $master]} { dict incr counts slvt }
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            dict incr counts added
            lappend touched $inst
            continue
        }
        lassign [dict get $cells $name] start_master location orient
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            dict incr counts moved
            lappend touched $inst
        }
        if {$start_master ne $master} {
            if {[footprint $start_master] eq [footprint $master]} {
                dict incr counts swapped
            } else {
                dict incr counts resized
                lappend touched $inst
            }
        }
    }

    # Nets on a new, moved or resized cell, and nets whose pins changed
    set nets [dict create]
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    set start_nets [dict get $snapshot nets]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
            dict set nets $name $net
        }
    }
    dict set counts nets [dict values $nets]
    return $counts
}

# Change summary, with the share of the start's logic cells and the SLVT
# share. The round stops past either limit.
proc check_changes {counts round report} {
    set start [dict get $counts start]
    set changed [expr {[dict get $counts added] + [dict get $counts moved]}]
    set share [expr {100.0 * $changed / $start}]
    set slvt [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]
    set lines [list \
        [format "Round %s changes against %d logic cells of its start" $round $start] \
        [format "  added          %6d" [dict get $counts added]] \
        [format "  moved          %6d" [dict get $counts moved]] \
        [format "  resized        %6d" [dict get $counts resized]] \
        [format "  Vt swapped     %6d" [dict get $counts swapped]] \
        [format "  added + moved  %6d  (%.2f%%, at most %s%%)" $changed $share $::env(ECO_CELL_SHARE)] \
        [format "  rerouted nets  %6d" [llength [dict get $counts nets]]] \
        [format "  SLVT share     %6.2f%%  (at most %s%%)" $slvt $::env(ECO_SLVT_SHARE)]]
    set file [open $report w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
    if {$share > $::env(ECO_CELL_SHARE)} {
        error "round $round adds or moves $changed cells, $share% of $start"
    }
    if {$slvt > $::env(ECO_SLVT_SHARE)} {
        error "round $round leaves $slvt% of the cells in SLVT"
    }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# On a routed database the router can stop on a pin without an access point
# (DRT-1231) on a net that the round never touched. The wires of the nets
# that it names are destroyed as well, and the route is run again.
proc detailed_route_with_retry {attempts args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} return
        set nets {}
        foreach line [split $output "\n"] {
            if {![string match "*DRT-1231*" $line]} continue
            foreach word [split $line " ():,"] {
                set iterm [$block findITerm [string trimright $word .]]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
        }
        if {![llength $nets]} { error $message }
        foreach net [lsort -unique $nets] {
            puts "DRT-1231 on [$net getName]: its wires are destroyed and routed again"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    error "detailed route failed $attempts times"
}

# The router's own count of what it left: its report must exist and list no
# violation, or the round stops
proc require_clean_route {report} {
    if {![file exists $report]} { error "no detailed route report $report" }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {$count} { error "detailed route left $count violations ($report)" }
    puts "Detailed route left no violations ($report)"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Worst setup and hold slack in each loaded corner, in ps
proc scene_slacks {} {
    set lines {}
    foreach scene [sta::scenes] {
        set values {}
        foreach kind {max min} {
            set paths [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1]
            set worst ""
            foreach path $paths {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend values [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
        }
        lappend lines [format "Slack at %-4s setup %8s ps, hold %8s ps" $scene {*}$values]
    }
    return $lines
}

proc write_round_report {stage folder} {
    set file [open $folder/$stage.rpt w]
    puts $file "Stage $stage"
    puts $file ""
    foreach line [scene_slacks] { puts $file $line }
    puts $file ""
    puts $file "Worst endpoints by path group"
    close $file
    report_checks -path_delay max -group_path_count 20 -format end >> $folder/$stage.rpt
    report_checks -path_delay min -group_path_count 10 -format end >> $folder/$stage.rpt
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $folder/$stage.paths.rpt
    report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $folder/$stage.paths.rpt
    puts [exec cat $folder/$stage.rpt]
}
