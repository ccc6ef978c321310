source [file join [file dirname [info script]] .. top cts_pre.tcl]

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
