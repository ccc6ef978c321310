# ahead of the clock tree of the tall outline: the strip's steps, with the
# tall outline's trunk, and the station gates of release 1.6 taken out of
# the tree as in the strip
# spare flops and clock gates
# The scan walk keeps them from the placement's repairs, but the trunk's
# taps must take their clock pins, so they are free until the hook after
# the tree keeps them again.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
    }
}

# clock wires
set_wire_rc -clock -layer M5

# clock trunk, forked to both spines (clock_trunk.tcl here)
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

# station gates out of the tree
# The top builds a tree of its own below each clock gate, and below a
# station's gate that tree put the gated registers 100 to 150 ps behind the
# station's other registers at the slow corner. The tree is therefore built
# with the gated registers on the station's tap like the others, and the
# hook after it gates each leaf's share of them with a gate of its own.
set block [ord::get_db_block]
set ::station_gates {}
set unbuilt {}
foreach inst [$block getInsts] {
    if {![regexp {^u_tap[0-3]/u_[a-z]+_gate} [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lappend registers [[$iterm getInst] getName]
        $iterm disconnect
        $iterm connect $clock
    }
    [$inst findITerm CLK] disconnect
    dict set ::station_gates [$inst getName] $registers
    lappend unbuilt [$gated getName]
}
set ::clock_tree_nets [lmap net $::clock_tree_nets { expr {[lsearch -exact $unbuilt $net] < 0 ? $net : [continue]} }]
source $::env(TOP_CTS_SETTINGS)
utl::info FLW 943 "station gates: [dict size $::station_gates] gates, [llength [concat {*}[dict values $::station_gates]]] registers on their taps for the tree"
