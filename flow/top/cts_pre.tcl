# clock wires
set_wire_rc -clock -layer M5

# clock trunk along the spine
# The tree builder grew clk from a root near the middle of the sinks and
# balanced every bank to the farthest one. The trunk feeds each bank
# position where it passes, and the hub near the banks' mean arrival.
source [file join [file dirname [info script]] clock_trunk.tcl]

# tree options of the router's own
if {[info exists ::env(TOP_CTS_SETTINGS)]} {
    source $::env(TOP_CTS_SETTINGS)
}

# ingress registers ahead of the tree
# The tree is about 540 ps deep at the slow corner, since the banks' clk pins
# run ahead by their own insertion delay, and the 5% derates on it narrow
# the 612 ps ingress budget's hold window. The ingress registers are
# therefore built 45 ps ahead of the others, which the tree meets to within
# about 32 ps of the mean arrival, inside the 47 ps that port registers may
# lie from it. That gains the hold buffers more at the fast corner than it
# takes from setup at the slow one.
# INGRESS_AHEAD_SKIP, where set, names registers (a pattern) that keep the
# tree's arrival.
set skip {}
if {[info exists ::env(INGRESS_AHEAD_SKIP)]} {
    set skip $::env(INGRESS_AHEAD_SKIP)
}
set ingress {}
foreach inst [[ord::get_db_block] getInsts] {
    if {$skip ne "" && [string match $skip [$inst getName]]} continue
    if {[string match u_ingress.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend ingress [sta::find_pin [$inst getName]/CLK]
    }
}
# INGRESS_AHEAD, where set, gives that lead in ps instead.
set ahead 45
if {[info exists ::env(INGRESS_AHEAD)]} {
    set ahead $::env(INGRESS_AHEAD)
}
set_clock_latency [expr {-$ahead}] $ingress
