# Netlist of release 1.6's top for its equivalence proof: the copies of each
# station gate are joined into one gate again.
#
# After the tree, each spine station's gate is replaced by copies at the
# leaves (top_cts_post.tcl), and the equivalence checker pairs none of them
# with the RTL's one gate, so that a proof of the routed netlist stays
# undecided, while the same netlist before the copies is proved. Every copy
# of a gate has the gate's enable and test enable, and its clock input is
# fed from the clk port through clock buffers alone; the checker reads
# clock buffers as wires, so that under the checker's clock model the copies
# are one gate that clocks all their registers. The routed repairs may put
# buffers on an enable, so a copy's enable and test enable count as the
# gate's where they reach the same net through buffers alone. This script
# checks those facts for each copy, stops with an error where one fails, and
# only then joins the copies: the first keeps its place and takes the gate's
# name, and the registers of the others move to its output.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
    utl::error FLW 980 "eq gate merge: no clk port"
}
set clock_root [$clock_port getNet]

# the copies, by the gate that they stand for
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_leaf([0-9]+)$} [$inst getName] -> gate index] && [string match ICG* [[$inst getMaster] getName]]} {
        dict lappend groups $gate [list $index $inst]
    }
}
if {![dict size $groups]} {
    utl::error FLW 981 "eq gate merge: no station gate copies found"
}

# the clock input of a copy is reached from clk through buffers alone
proc eq_clock_from_root {net root} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# the net that a net is buffered from, through buffers alone
proc eq_buffer_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} {
            return $net
        }
        set net $input
    }
    return $net
}

set joined 0
dict for {gate copies} $groups {
    set copies [lsort -integer -index 0 $copies]
    set keep [lindex $copies 0 1]
    set enable [eq_buffer_root [[$keep findITerm ENA] getNet]]
    set test [eq_buffer_root [[$keep findITerm SE] getNet]]
    set output [[$keep findITerm GCLK] getNet]
    foreach entry $copies {
        set copy [lindex $entry 1]
        if {[eq_buffer_root [[$copy findITerm ENA] getNet]] ne $enable
            || [eq_buffer_root [[$copy findITerm SE] getNet]] ne $test} {
            utl::error FLW 982 "eq gate merge: [$copy getName] has another enable or test enable than [$keep getName]"
        }
        if {![eq_clock_from_root [[$copy findITerm CLK] getNet] $clock_root]} {
            utl::error FLW 983 "eq gate merge: [$copy getName] is not fed from clk through buffers alone"
        }
    }
    foreach entry [lrange $copies 1 end] {
        set copy [lindex $entry 1]
        set copy_output [[$copy findITerm GCLK] getNet]
        foreach iterm [$copy_output getITerms] {
            if {[$iterm getInst] eq $copy} continue
            $iterm disconnect
            $iterm connect $output
        }
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $copy_output
        incr joined
    }
    if {[$block findInst $gate] ne "NULL"} {
        utl::error FLW 984 "eq gate merge: $gate stands beside its copies"
    }
    $keep rename $gate
}
utl::info FLW 985 "eq gate merge: [expr {$joined + [dict size $groups]}] copies joined into [dict size $groups] station gates"
