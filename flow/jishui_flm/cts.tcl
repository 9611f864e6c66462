# -----------------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock taps and timing repair
# -----------------------------------------------------------------------------

source flow/jishui_flm/late_setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the two segment-store SRAMs and the four slices
# on one macro tree, with the SRAMs clocked well ahead of their registers
# and the slices' pins unevenly. Their clock pins are left out of the tree
# and fed afterwards: the slices by a trunk of their own, balanced against
# the registers, and the SRAMs by a tap from that trunk.
set sram_pins [dict create]
set sram_registers [dict create]
set slice_pins [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        foreach pin {rclk wclk} clock {clk_core clk_axis} {
            set iterm [$inst findITerm $pin]
            if {[[$iterm getNet] getName] ne $clock} { error "[iterm_name $iterm] is not on $clock" }
            dict lappend sram_pins $clock $iterm
            dict lappend sram_registers $clock {*}[sram_input_registers $inst [string index $pin 0]]
            $iterm disconnect
        }
    } elseif {$master eq "flm_slice"} {
        foreach pin {clk_core clk_axis} {
            set iterm [$inst findITerm $pin]
            dict lappend slice_pins $pin $iterm
            $iterm disconnect
        }
    }
}

# The port registers stand at their mouths, far from the middle of their
# trees, and take their clock from a tap of their own as well. The input
# delays count from the mean arrival of their domain and have no hold margin
# outside, and the timer's derates spread the early reference and the late
# capture apart. On the tree the ingress registers came out 24 ps after the
# mean at FF and took 265 hold buffers, which overflowed the west mouth, so
# the input registers are clocked a little ahead of the mean. The DAC
# registers came out 46 ps after it and are tapped at the mean.
set port_groups [dict create \
    ingress [list clk_axis {s_axis_t*} $::env(TOP_PORT_ADVANCE)] \
    ring    [list clk_ring {ring_in_*} $::env(TOP_PORT_ADVANCE)] \
    dac     [list clk_core {dac_*}     0]]

# A scan port's end register is a port register in the functional mode too.
# Each port that TOP_SCAN_TAP_PORTS names gets a tap of its own beside its
# register, timed to the mean. On the twelve-user die the core chain ends in
# the south of the 297 um spine, where the register tree arrives 42 to 45 ps
# after its mean; one tap shared by both ends of the chain stood between two
# registers far apart and made the end later still.
set index 0
foreach port $::env(TOP_SCAN_TAP_PORTS) {
    dict set port_groups scan$index [list clk_core [list $port] 0]
    incr index
}

# A group whose registers lie apart gets a tap for each place. One tap at
# the centre of the ring's registers on the twelve-user die stood 12 um from
# the 37 of them at the north edge and drove them all through one wire.
set tap_groups [dict create]
dict for {name group} $port_groups {
    lassign $group clock ports advance
    set registers [port_registers [get_ports $ports]]
    if {![llength $registers]} { error "no port registers behind $ports" }
    foreach iterm $registers { $iterm disconnect }
    set index 0
    foreach part [place_groups $registers $::env(TOP_CLUSTER_DIAMETER)] {
        set part_name [expr {$index ? "$name$index" : $name}]
        set port_registers($part_name) $part
        dict set tap_groups $part_name $group
        incr index
    }
}

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------

# SLVT buffers, as in the slices, keep the insertion delay, and with it the
# share of the derates, low. Dummy loads would be taken from the last corner
# read, whose cells the builder cannot find in the database (CTS-0118), so
# none are used.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $::env(TOP_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(TOP_CLUSTER_DIAMETER) \
    -dont_use_dummy_load \
    -repair_clock_nets

puts "Leaf repairs: [repair_leaves $::clock_ports BUFx8_ASAP7_75t_SL $::env(TOP_LEAF_REACH) $::env(TOP_CLUSTER_DIAMETER)]"

# The root of each register tree, which its port feeds so far
foreach clock $::clock_ports {
    set loads {}
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { error "$clock feeds [llength $loads] pins, not one tree root" }
    set register_root($clock) [lindex $loads 0]
}

# Buffers at the clock ports
# The ports lie at the die edge, tens of um from their trees' roots. A buffer
# two um inside each drives that wire instead of the outside driver.
set die [$block getDieArea]
foreach port $::clock_ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= [$die xMin]} {
        set x [expr {$x + 2.0}]
    } elseif {[$box xMax] >= [$die xMax]} {
        set x [expr {$x - 3.0}]
    } elseif {[$box yMax] >= [$die yMax]} {
        set y [expr {$y - 2.0}]
    } else {
        set y [expr {$y + 2.0}]
    }
    insert_buffer -net $port -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $x $y] \
        -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}

# -----------------------------------------------------------------------------
# Slice trunks
# -----------------------------------------------------------------------------

# Each slice clock is fed from its port buffer through a trunk in the spine,
# so that all four pins see the same wire
foreach clock {clk_core clk_axis} {
    set port_buffer [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
    set trunk($clock) [build_slice_trunk $clock [[$port_buffer findITerm Y] getNet] \
        [dict get $slice_pins $clock] BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL $::env(TOP_TRUNK_REACH)]
}

# The SRAMs hang on the trunk's row next to them
foreach clock {clk_core clk_axis} {
    set sram_tap($clock) [hang_sram_clocks $clock [dict get $sram_pins $clock] BUFx12f_ASAP7_75t_SL]
}

set_propagated_clock [all_clocks]
refresh_timing
puts "Clock slew repairs: [repair_clock_slew $::clock_ports BUFx12f_ASAP7_75t_SL $::clock_slew_limit]"

# The slices' registers sit at the pin arrival plus the insertion delay of
# the slice's timing model, which the midpoint of its min and max clock tree
# paths stands for. The faster of the two, the top's register tree or the
# slices, is delayed by a chain of buffers of the slices' own tree flavour,
# so that both move alike between corners.
foreach clock {clk_core clk_axis} {
    set registers [register_mean $clock 1]
    set slices [slice_register_mean $clock $slice_report_lib]
    if {$registers < $slices} {
        set delayed registers
        lassign [delay_tree ${clock}_registers $register_root($clock) BUFx4_ASAP7_75t_SL $slices \
            [list register_mean $clock 1]] stages
    } else {
        set delayed slices
        lassign [delay_tree ${clock}_slices [$trunk($clock) findITerm A] BUFx4_ASAP7_75t_SL $registers \
            [list slice_register_mean $clock $slice_report_lib]] stages
    }
    puts [format "Balance %-8s registers %6.1f ps, slices %6.1f ps; %d delay stages on the %s; now %6.1f ps and %6.1f ps" \
        $clock $registers $slices $stages $delayed [register_mean $clock 1] [slice_register_mean $clock $slice_report_lib]]
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# The port registers hang on the net that feeds their register tree's root
# buffer, so that they share the balance's delay with the rest of their
# domain, through a driver there and a tap at their mouth. The driver then
# moves up the balance's chain and delay stages go ahead of the tap, until
# the registers switch the advance ahead of the tree.
dict for {name group} $tap_groups {
    set clock [lindex $group 0]
    set feed [$register_root($clock) getNet]
    lassign [centre $port_registers($name)] x y
    set port_tap($name) [hang_tap ${clock}_${name}_tap $feed $port_registers($name) \
        BUFx16f_ASAP7_75t_SL [expr {$x / $dbu}] [expr {$y / $dbu}] 1]
}
refresh_timing

# A driver fed higher up the chain sees a slower edge, so the slew is
# repaired again and the taps timed once more
for {set pass 0} {$pass < 2} {incr pass} {
    dict for {name group} $tap_groups {
        lassign $group clock ports advance
        set registers [register_mean $clock 1]
        set target [expr {$registers - $advance}]
        set moved [advance_tap $port_tap($name) $target]
        set stages [time_tap $port_tap($name) $target BUFx4_ASAP7_75t_SL]
        puts [format "Tap %-22s %6.1f ps, %s tree %6.1f ps, fed %d chain stages up, %d delay stages" \
            [$port_tap($name) getName] [tap_mean $port_tap($name)] $clock $registers $moved $stages]
    }
    set repeaters [repair_clock_slew $::clock_ports BUFx12f_ASAP7_75t_SL $::clock_slew_limit]
    puts "Clock slew repairs: $repeaters"
    if {!$repeaters} break
}

# -----------------------------------------------------------------------------
# SRAM clock timing
# -----------------------------------------------------------------------------

# Each SRAM clock pin switches about 50 ps ahead of the registers that drive
# its inputs, so that its 50 ps hold is met with few buffers
foreach clock {clk_core clk_axis} {
    set registers [mean [lmap pin [lsort -unique [dict get $sram_registers $clock]] {late_arrival $pin}]]
    set stages [time_tap $sram_tap($clock) [expr {$registers - $::env(TOP_SRAM_ADVANCE)}] BUFx4_ASAP7_75t_SL]
    puts [format "Tap %-22s %6.1f ps, its registers %6.1f ps, %d delay stages" \
        [$sram_tap($clock) getName] [tap_mean $sram_tap($clock)] $registers $stages]
}

detailed_placement
global_connect

# -----------------------------------------------------------------------------
# Timing repair against the built tree
# -----------------------------------------------------------------------------

# The port budgets now count from the mean arrival of the registers
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_repair_margins

# The scan enable is left free here, so that shift paths get hold repair too.
# Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_clock_trees cts_tree $::env(REPORTS) $slice_report_lib
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage_report cts $::env(REPORTS)
report_clock_trees cts $::env(REPORTS) $slice_report_lib

write_db $::env(OUT)
