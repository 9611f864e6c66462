# -----------------------------------------------------------------------------
# check.tcl
# Constraint, macro and supply checks on the placed slice
# -----------------------------------------------------------------------------

source flow/common/platform.tcl
read_db $::env(IN)
read_libraries
set_parasitics
set_slice_layers

# Every get_* in the SDC must match. The make rule fails on any STA warning
# of an object not found, which the logger prints but Tcl does not see.
puts "reading constraints"
read_sdc $::env(SLICE_SDC)
puts "constraints read"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

proc verdict {handle name failures} {
    if {[llength $failures]} {
        puts $handle "FAIL $name"
        foreach failure [lrange $failures 0 19] { puts $handle "     $failure" }
        if {[llength $failures] > 20} { puts $handle "     ... [llength $failures] in all" }
    } else {
        puts $handle "PASS $name"
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set setup_file [file rootname $::env(REPORT)].setup.txt
check_setup -verbose > $setup_file
set failures {}
foreach line [split [string trim [exec cat $setup_file]] "\n"] {
    if {$line ne ""} { lappend failures $line }
}
verdict $report "timing setup (unconstrained endpoints, missing delays, clocks, loops)" $failures

set failures {}
foreach path_end [find_timing_paths -unconstrained -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
        lappend failures "unconstrained path to [get_full_name [[$path_end vertex] pin]]"
    }
}
verdict $report "every path constrained" $failures

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Each SRAM is fixed inside the core, on the manufacturing grid, clear of the
# others, in an orientation that keeps its M4 pins on a vertical edge
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set failures {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "$name is [$inst getOrient], its pins would lie on a horizontal edge"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}
if {[llength $boxes] != 2 * $::env(USERS_PER_SLICE)} {
    lappend failures "[expr {[llength $boxes] / 2}] SRAMs placed, $::env(USERS_PER_SLICE) expected"
}
verdict $report "macro placement" $failures

# Signal pins on the east edge, on the horizontal layers M4 and M6
set die [$block getDieArea]
set failures {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend failures "[$bterm getName] has no pin"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M4 M6} || [$box xMax] != [$die xMax]} {
                lappend failures "[$bterm getName] on $layer at x = [expr {[$box xMax] / double($dbu)}]"
            }
        }
    }
}
verdict $report "signal pins on the east edge, M4 and M6" $failures

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set failures {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] not on $expected"
        }
    }
}
verdict $report "every supply pin on its net" $failures

foreach net {VDD VSS} {
    set failures {}
    # Cells are not on their rows before detailed placement, so the grid
    # itself is checked here, and the cells' rails after legalization
    if {[catch {check_power_grid -net $net -floorplanning -error_file [file rootname $::env(REPORT)].$net.txt} message]} {
        lappend failures $message
    }
    verdict $report "grid of $net reaches every instance" $failures
}

close $report
puts [exec cat $::env(REPORT)]
