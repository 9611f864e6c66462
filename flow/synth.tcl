# -----------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of one level to ASAP7 cells
# -----------------------------------------------------------------------------

yosys -import

set top     $::env(TOP)
set netlist $::env(NETLIST)
set reports $::env(REPORTS)
file mkdir $reports

# Cell views as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}

# RTL at the size of the build, with hardened blocks below this level
# (BLACKBOXES) emptied
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set emptied {}
foreach module $blackboxes { lappend emptied --blackboxed-module $module }
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) { lappend defines -D $define }
}
read_slang -D SYNTHESIS {*}$defines {*}$emptied --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# A hardened block's instance keeps no parameters, which OpenROAD's reader
# rejects. The block is built with its defaults.
foreach module $blackboxes {
    setparam -unset USERS_PER_SLICE -unset lane t:$module
}

# Coarse and fine generic synthesis
# Booth multipliers and a Kogge-Stone carry chain, and no full-adder map,
# because the kit's FAx1 and HAxp5 chains are too slow for the core clock.
synth -top $top -flatten -booth -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}

# Register names
# Each flop cell takes the name of the register bit that it drives, so that
# scan, ECO and sign-off scripts find registers by their RTL names.
splitnets
opt_clean -purge
yosys rename -wire {t:$_*DFF*}

# Flip-flops: one DFFHQN flavour, the twin of SDFHx1
set dont_use {}
foreach pattern $::env(DONT_USE) { lappend dont_use -dont_use $pattern }
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt -purge

# Logic, mapped for delay against the target period
setundef -zero
set libs {}
foreach lib $::env(SYNTH_LIBS) { lappend libs -liberty $lib }
set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $::env(PORT_BUFFER) 0]"
puts $handle "set_load 3.9"
close $handle
abc -D $::env(ABC_PERIOD) -script $::env(FLOW_HOME)/scripts/$::env(ABC_SCRIPT) \
    {*}$libs {*}$dont_use -constr $constraints

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(PORT_BUFFER)
opt_clean -purge

# Reports
tee -o $reports/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] { lappend stat_libs -liberty $lib }
tee -o $reports/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $netlist
