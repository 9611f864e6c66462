# -----------------------------------------------------------------------------
# clock.tcl
# Slice trunks, taps, balance and clock reports
# -----------------------------------------------------------------------------

set ::clock_ports {clk_core clk_axis clk_ring}

# Slew limit at every pin of a clock network, in ps. The sign-off limit at
# the clock pins is 60 ps at the typical corner, and the trees are built to
# meet it at the slow one.
set ::clock_slew_limit 60.0

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Nets of a tree from its root net down through buffers and inverters
proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $nets
}

# -----------------------------------------------------------------------------
# Slice clock pins
# -----------------------------------------------------------------------------

# Insertion delay inside a slice from its timing model: the mean of rise and
# fall of the min and max clock tree paths on a clock pin, in ps
proc slice_insertion {lib_file pin} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { set start [string first "pin($pin)" $text] }
    if {$start < 0} { error "$lib_file has no pin $pin" }
    set end [string first "pin(" $text [expr {$start + 4}]]
    if {$end < 0} { set end [string length $text] }
    set body [string range $text $start $end]

    # Braces are dropped, so that the pattern below needs none
    set body [string map [list \{ " " \} " "] $body]
    set result {}
    foreach kind {min max} {
        set number {([0-9.eE+-]+)}
        set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\\s*cell_rise\\(scalar\\)\\s*values\\(\"$number\"\\);\\s*cell_fall\\(scalar\\)\\s*values\\(\"$number\"\\)"
        if {![regexp $pattern $body -> rise fall]} {
            error "$lib_file has no ${kind}_clock_tree_path on $pin"
        }
        lappend result [expr {($rise + $fall) / 2.0}]
    }
    return $result
}

# Slice clock pins of one clock: instance pin, arrival at the pin, and the
# arrivals of the slice's first and last registers behind it
proc slice_clock_pins {clock lib_file} {
    lassign [slice_insertion $lib_file $clock] inside_min inside_max
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "flm_slice"} continue
        set pin_name "[$inst getName]/$clock"
        set arrival [late_arrival $pin_name]
        lappend result [list $pin_name $arrival [expr {$arrival + $inside_min}] [expr {$arrival + $inside_max}]]
    }
    return $result
}

# -----------------------------------------------------------------------------
# Tree building
# -----------------------------------------------------------------------------

# Parasitics again after instances were made in the database. Their nets
# get parasitics only once the timing graph holds them, so the graph is
# updated first, or the new wires count as none.
proc refresh_timing {} {
    sta::worst_slack_cmd max
    estimate_parasitics -placement
}

# New clock buffer at a point, with its supplies, driving a new net
proc clock_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    # The output net takes a name of its own, since a Verilog netlist cannot
    # hold a net and an instance of one name
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# Worst slew at the input pins of a net, in ps
proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
        }
    }
    return $worst
}

# Clock nets whose loads see a slower edge than the limit. The tree builder
# places some branch buffers far from their loads where a macro stands in
# the way, and a port's net spans half the die. A branch buffer is upsized,
# which keeps its branch in step with its siblings; a repeater there added
# 40 ps to two of eight branches and doubled the spread. A net whose driver
# is already the largest gets a repeater halfway between the driver and the
# centre of its loads.
proc repair_clock_slew {roots cell limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set largest [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set repaired 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set over {}
        foreach root $roots {
            foreach net [tree_nets [[$block findBTerm $root] getNet]] {
                if {[$net getFirstOutput] eq "NULL"} continue
                if {[load_slew $net] > $limit} { lappend over $net }
            }
        }
        if {![llength $over]} break
        foreach net $over {
            set driver [[$net getFirstOutput] getInst]
            if {[string match BUF* [[$driver getMaster] getName]] && [$driver getMaster] ne $largest} {
                $driver swapMaster $largest
                incr repaired
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            lassign [[$net getFirstOutput] getAvgXY] found dx dy
            lassign [centre $loads] sx sy
            set x [expr {($dx + $sx) / 2.0 / $dbu}]
            set y [expr {($dy + $sy) / 2.0 / $dbu}]
            insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
                -buffer_name clock_repeater -net_name clock_repeater_out
            incr repaired
        }
        refresh_timing
    }
    return $repaired
}

# Groups of pins in which every pin lies within distance (um, Manhattan) of
# another pin of its group, in the order of the pins given
proc place_groups {iterms distance} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {$distance * $dbu}]
    set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
    set owner [lrepeat [llength $iterms] -1]
    set groups {}
    for {set start 0} {$start < [llength $iterms]} {incr start} {
        if {[lindex $owner $start] >= 0} continue
        set members [list $start]
        lset owner $start [llength $groups]
        for {set index 0} {$index < [llength $members]} {incr index} {
            lassign [lindex $points [lindex $members $index]] x y
            for {set other 0} {$other < [llength $iterms]} {incr other} {
                if {[lindex $owner $other] >= 0} continue
                lassign [lindex $points $other] ox oy
                if {abs($x - $ox) + abs($y - $oy) <= $reach} {
                    lset owner $other [llength $groups]
                    lappend members $other
                }
            }
        }
        lappend groups [lmap member [lsort -integer $members] {lindex $iterms $member}]
    }
    return $groups
}

# The tree builder leaves a cluster of one register on its branch net with
# no leaf buffer. The router then takes the whole branch for a leaf net and
# routes it on M2 and M3, below the clock layers. The builder also fills a
# few leaf clusters with registers far from the rest. Registers on a branch
# net, and registers farther than reach (um) from their leaf buffer, get a
# leaf buffer of their own at their centre, fed from the branch, so that
# they keep the depth of the other leaves.
proc repair_leaves {roots cell reach diameter} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach root $roots {
        foreach net [tree_nets [[$block findBTerm $root] getNet]] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffers 0
            set sinks {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    incr buffers
                } else {
                    lappend sinks $iterm
                }
            }
            if {![llength $sinks]} continue

            # Registers on a branch hang on it through a buffer. Far registers
            # of a leaf move to a buffer beside them on the leaf's own feed.
            if {$buffers} {
                set feed $net
                set moved $sinks
            } else {
                set input [[$driver getInst] findITerm A]
                if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
                set feed [$input getNet]
                lassign [$driver getAvgXY] found dx dy
                set moved {}
                foreach iterm [lsort -command compare_iterms $sinks] {
                    lassign [$iterm getAvgXY] found x y
                    if {abs($x - $dx) + abs($y - $dy) > $reach * $dbu} { lappend moved $iterm }
                }
            }
            if {![llength $moved]} continue
            foreach group [place_groups [lsort -command compare_iterms $moved] $diameter] {
                lassign [centre $group] x y
                set buffer [clock_buffer clock_leaf$added $cell [expr {$x / $dbu}] [expr {$y / $dbu}]]
                [$buffer findITerm A] connect $feed
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect [[$buffer findITerm Y] getNet]
                }
                puts [format "Leaf repair %-14s %3d sinks from %s" [$buffer getName] [llength $group] [$net getName]]
                incr added
            }
        }
    }
    return $added
}

proc compare_iterms {a b} {
    return [string compare [iterm_name $a] [iterm_name $b]]
}

# Slice clock trunk: one buffer in the spine at the die's mid-height, fed
# from the net given, and one at each pair of slice clock pins, north and
# south, which the two slices of a row face across the spine. A row farther
# than reach (um) from the root gets a repeater halfway, since the routed
# wire is slower than the tree stage's estimate.
proc build_slice_trunk {clock feed pins root_cell branch_cell reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [dict create]
    set xs {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        dict lappend rows [expr {round($y)}] $iterm
        lappend xs $x
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set ys [lmap key [dict keys $rows] {expr {$key / double($dbu)}}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

    set root [clock_buffer ${clock}_slice_trunk $root_cell $centre_x $centre_y]
    [$root findITerm A] connect $feed
    set index 0
    dict for {key members} $rows {
        set row_y [expr {$key / double($dbu)}]
        set branch [clock_buffer ${clock}_slice_row$index $branch_cell $centre_x $row_y]
        set source [[$root findITerm Y] getNet]
        if {abs($row_y - $centre_y) > $reach} {
            set repeater [clock_buffer ${clock}_slice_reach$index $branch_cell $centre_x \
                [expr {($row_y + $centre_y) / 2.0}]]
            [$repeater findITerm A] connect $source
            set source [[$repeater findITerm Y] getNet]
        }
        [$branch findITerm A] connect $source
        foreach iterm $members {
            $iterm disconnect
            $iterm connect [[$branch findITerm Y] getNet]
        }
        incr index
    }
    return $root
}

# Delay a tree by a chain of buffers ahead of its root pin, one at a time,
# until the arrival measured by the given script is within half a stage of
# the target. Each stage is expected to add what the one before added. The
# chain stands beside the root unless a location is given.
proc delay_tree {name root_pin cell target measure {location {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {![llength $location]} {
        lassign [$root_pin getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set pin_name [iterm_name $root_pin]

    # The buffer insertion refuses to start while earlier database edits
    # have left nets without parasitics (EST-0104)
    refresh_timing
    set arrival [uplevel #0 $measure]
    set step 0.0
    set stages 0
    while {$arrival + $step / 2.0 < $target} {
        insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $cell -location $location \
            -buffer_name ${name}_delay$stages -net_name ${name}_delay$stages
        estimate_parasitics -placement
        set previous $arrival
        set arrival [uplevel #0 $measure]
        set step [expr {$arrival - $previous}]
        incr stages
        if {$stages > 40 || $step <= 0.0} { error "$name: no balance after $stages delay stages" }

        # A stage that overshoots by more than the arrival fell short is
        # taken out again
        if {$arrival - $target > $target - $previous} {
            set last [[[$root_pin getNet] getFirstOutput] getInst]
            set feed [[$last findITerm A] getNet]
            set stub [$root_pin getNet]
            $root_pin disconnect
            odb::dbInst_destroy $last
            odb::dbNet_destroy $stub
            $root_pin connect $feed
            estimate_parasitics -placement
            set arrival [uplevel #0 $measure]
            incr stages -1
            break
        }
    }
    return [list $stages $arrival]
}

# Mean late arrival at the top's registers of one clock, or at those on the
# register tree alone, without the taps
proc register_mean {clock {tree_only 0}} {
    return [mean [dict get [register_arrivals $tree_only] $clock]]
}

# Mean late arrival at the slices' registers behind one clock's pins, from
# the pin arrivals and the midpoint of the model's clock tree paths
proc slice_register_mean {clock lib_file} {
    set values {}
    foreach entry [slice_clock_pins $clock $lib_file] {
        lassign $entry pin_name arrival low high
        lappend values [expr {($low + $high) / 2.0}]
    }
    return [mean $values]
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# A tap is one buffer that feeds a group of clock pins kept out of the tree,
# hung on an early net and then delayed to the arrival that the group needs

# A tap far from its source net gets a driver beside that net's own driver,
# so that the long wire loads neither the source net nor its other pins.
proc hang_tap {name source sinks buffer_cell x y {drive 0}} {
    set buffer [clock_buffer $name $buffer_cell $x $y]
    if {$drive} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        lassign [[$source getFirstOutput] getAvgXY] found dx dy
        set driver [clock_buffer ${name}_drive $buffer_cell [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
        [$driver findITerm A] connect $source
        set source [[$driver findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $source
    foreach iterm $sinks {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect [[$buffer findITerm Y] getNet]
    }
    return $buffer
}

# Mean late arrival at the pins that a tap feeds
proc tap_mean {tap} {
    set values {}
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend values [late_arrival [iterm_name $iterm]] }
    }
    return [mean $values]
}

# Move a tap's driver up a delay chain, one stage at a time, while the tap
# is later than the target. Repeaters may stand between driver and tap.
proc advance_tap {tap target} {
    set block [ord::get_db_block]
    set drive [$block findInst [$tap getName]_drive]
    set input [$drive findITerm A]
    refresh_timing
    set moved 0
    while {[tap_mean $tap] > $target} {
        set upstream [[$input getNet] getFirstOutput]
        if {$upstream eq "NULL" || ![string match *_delay* [[$upstream getInst] getName]]} break
        $input disconnect
        $input connect [[[$upstream getInst] findITerm A] getNet]
        refresh_timing
        incr moved
    }
    return $moved
}

proc time_tap {tap target buffer_cell} {
    lassign [delay_tree [$tap getName] [$tap findITerm A] $buffer_cell $target [list tap_mean $tap]] stages
    return $stages
}

# The SRAM clock pins of one clock hang beside the SRAM column's pin edge on
# the slice trunk's row nearest to them. The row is early enough for the
# SRAMs, and its branch buffer stands next to the column, so the stub is
# short. The tap is made before the balance, which then sees its load.
proc hang_sram_clocks {clock iterms buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [centre $iterms] sx sy

    set source {}
    foreach row [$block getInsts] {
        if {![string match ${clock}_slice_row* [$row getName]]} continue
        lassign [[$row findITerm Y] getAvgXY] found rx ry
        set distance [expr {abs($rx - $sx) + abs($ry - $sy)}]
        if {![llength $source] || $distance < [lindex $source 0]} {
            set source [list $distance [[$row findITerm Y] getNet]]
        }
    }

    # Just outside the SRAMs' halo on their pin edge
    set box [[[lindex $iterms 0] getInst] getBBox]
    set width [[[ord::get_db] findMaster $buffer_cell] getWidth]
    if {abs($sx - [$box xMin]) < abs($sx - [$box xMax])} {
        set bx [expr {[$box xMin] - round(1.5 * $dbu) - $width}]
    } else {
        set bx [expr {[$box xMax] + round(1.5 * $dbu)}]
    }
    return [hang_tap ${clock}_sram_tap [lindex $source 1] $iterms $buffer_cell \
        [expr {$bx / double($dbu)}] [expr {$sy / $dbu}]]
}

# Clock pins of the registers that drive an SRAM's inputs on one side (r or
# w). They are found before the trees are built, since the fanin search can
# crash on a clock network that has just been edited.
proc sram_input_registers {inst side} {
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set inputs [lsearch -all -inline -regexp [lmap p $inputs {get_full_name $p}] "/${side}(addr|en|data)_in"]
    set registers {}
    foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
        if {[string match */CLK [get_full_name $start]]} { lappend registers [get_full_name $start] }
    }
    if {![llength $registers]} { error "no registers drive the $side-side inputs of [$inst getName]" }
    return $registers
}

# Clock pins of the registers that capture a group of input ports or launch
# a group of output ports
proc port_registers {ports} {
    set ends {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend ends {*}[get_fanout -from $port -endpoints_only -flat]
        } else {
            lappend ends {*}[get_fanin -to $port -startpoints_only -flat]
        }
    }
    set registers [dict create]
    foreach end $ends {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
            dict set registers [iterm_name $iterm] $iterm
        }
    }

    # Sorted by pin name. Database handles sort by their addresses, which
    # differ from run to run, and the tap then took its sinks in another
    # order each time: two clean builds of the top differed from the tree
    # stage on.
    return [lmap name [lsort [dict keys $registers]] {dict get $registers $name}]
}

# Centre of a group of pins, in dbu
proc centre {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x / double([llength $iterms])}]
        set sy [expr {$sy + $y / double([llength $iterms])}]
    }
    return [list $sx $sy]
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Every pin of the clock networks: tree cells, registers, SRAMs and slices
proc clock_network_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach port $::clock_ports {
        foreach net [tree_nets [[$block findBTerm $port] getNet]] {
            foreach iterm [$net getITerms] { lappend pins [iterm_name $iterm] }
        }
    }
    return [lsort -unique $pins]
}

# Arrivals at the top's own registers by clock, SRAMs and slices left out
proc register_arrivals {{tree_only 0}} {
    set block [ord::get_db_block]
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeregfile* $ref] || $ref eq "flm_slice"} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} continue
        if {$tree_only && [string match *_tap [[[$net getFirstOutput] getInst] getName]]} continue
        foreach clock [get_property $pin clocks] {
            dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Insertion delay and spread of the registers, the slices' registers by
# their clock pins and timing models, the SRAM clock pins, and the worst slew
# of every clock network, for the loaded corner or the first of several
proc clock_tree_lines {slice_lib} {
    set lines {}
    set arrivals [register_arrivals]
    lappend lines [format "%-9s %-22s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
    foreach clock $::clock_ports {
        set values [dict get $arrivals $clock]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        lappend lines [format "%-9s %-22s %6d %8.1f %8.1f %8.1f %8.1f" $clock "top registers" \
            [llength $values] $low [mean $values] $high [expr {$high - $low}]]
        if {$clock eq "clk_ring"} continue

        # Slices: the pin, and the registers inside from the model's paths
        set all_low $low
        set all_high $high
        foreach entry [slice_clock_pins $clock $slice_lib] {
            lassign $entry pin_name arrival inside_low inside_high
            lappend lines [format "%-9s %-22s %6s %8.1f %8s %8.1f %8.1f  (pin %.1f)" $clock $pin_name "" \
                $inside_low "" $inside_high [expr {$inside_high - $inside_low}] $arrival]
            set all_low [expr {min($all_low, $inside_low)}]
            set all_high [expr {max($all_high, $inside_high)}]
        }
        lappend lines [format "%-9s %-22s %6s %8.1f %8s %8.1f %8.1f" $clock "all registers" "" \
            $all_low "" $all_high [expr {$all_high - $all_low}]]
        foreach pin [get_pins -quiet *u_macro/[string map {clk_core rclk clk_axis wclk} $clock]] {
            lappend lines [format "%-9s %-22s %6s %8.1f" $clock \
                [regsub {^u_segment_store\.} [get_full_name $pin] {}] "" [get_property $pin arrival_max_rise]]
        }
    }

    # Slew at every pin of the networks
    set worst 0.0
    set worst_pin ""
    set over {}
    set count 0
    foreach name [clock_network_pins] {
        set slew [get_property [get_pins $name] slew_max]
        incr count
        if {$slew > $::clock_slew_limit} { lappend over [format "%6.1f ps  %s" $slew $name] }
        if {$slew > $worst} { set worst $slew; set worst_pin $name }
    }
    lappend lines ""
    lappend lines [format "Clock network slew: %d pins, worst %.1f ps at %s, %d over %.0f ps" \
        $count $worst $worst_pin [llength $over] $::clock_slew_limit]
    foreach line $over { lappend lines "    $line" }
    return $lines
}

proc report_clock_trees {stage folder slice_lib} {
    set file [open $folder/$stage.clock.rpt w]
    puts $file "Clock trees after $stage (late arrival, ps)"
    puts $file ""
    puts $file [join [clock_tree_lines $slice_lib] "\n"]
    puts $file ""
    close $file
    report_clock_skew -setup -include_internal_latency -digits 1 >> $folder/$stage.clock.rpt
    report_clock_skew -hold -include_internal_latency -digits 1 >> $folder/$stage.clock.rpt
    report_clock_latency -include_internal_latency -digits 1 >> $folder/$stage.clock.rpt
    puts [exec head -n 24 $folder/$stage.clock.rpt]
}
