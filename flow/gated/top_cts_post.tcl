# station gates at the leaves
# Each leaf of the tree that clocks registers of a station gate gets a copy
# of that gate, with its enable and test enable, placed among those
# registers, at most STATION_GATE_LOADS of them a copy, and the original
# goes. A copy fed from the leaf's net would
# put its registers a gate's delay behind where the tree put them, so each
# copy is fed from the leaf's net or from one or two nets ahead of it, in
# one of STATION_GATE_CELLS, whichever puts its registers nearest their
# arrival at the slow corner without the gate and keeps every clock pin of
# the copy and its registers within GATE_FEED_SLEW.
set block [ord::get_db_block]
set scene [lindex $::env(CORNERS) 0]
set_propagated_clock [all_clocks]

proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc mean_arrival {iterms scene} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set time [rise_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    expr {$count ? $sum / $count : ""}
}

set copies 0
set placed {}
foreach {name registers} $::station_gates {
    set gate [$block findInst $name]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set leaves {}
    foreach register $registers {
        set iterm [[$block findInst $register] findITerm CLK]
        dict lappend leaves [[$iterm getNet] getName] $iterm
    }

    # a leaf's share goes to copies of at most STATION_GATE_LOADS registers,
    # split west to east
    set shares {}
    dict for {leaf iterms} $leaves {
        set count [expr {int(ceil([llength $iterms] / double($::env(STATION_GATE_LOADS))))}]
        set sorted [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $iterms]
        set size [expr {int(ceil([llength $sorted] / double($count)))}]
        for {set first 0} {$first < [llength $sorted]} {incr first $size} {
            lappend shares [list $leaf [lrange $sorted $first [expr {$first + $size - 1}]]]
        }
    }
    set index 0
    foreach share $shares {
        lassign $share leaf iterms
        set net [$block findNet $leaf]
        estimate_parasitics -placement
        set reference [mean_arrival $iterms $scene]

        # the copy among its registers
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_leaf$index]
        set gated [odb::dbNet_create $block ${name}_leaf${index}_clk]
        $gated setSigType CLOCK
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test
        [$copy findITerm GCLK] connect $gated
        set xs {}
        set ys {}
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $gated
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $copy setPlacementStatus PLACED

        # its feed and size
        set feeds [list $net]
        while {[llength $feeds] < 3} {
            set driver [[lindex $feeds end] getFirstDriverInst]
            if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
            lappend feeds [[$driver findITerm A] getNet]
        }
        set best ""
        foreach feed $feeds {
            foreach cell [split $::env(STATION_GATE_CELLS) ,] {
                $copy swapMaster [[ord::get_db] findMaster $cell]
                set input [$copy findITerm CLK]
                if {[$input getNet] ne "NULL"} { $input disconnect }
                $input connect $feed
                estimate_parasitics -placement
                set slew [get_property [sta::find_pin [$copy getName]/CLK] slew_max]
                foreach iterm $iterms {
                    set slew [expr {max($slew, [get_property [sta::find_pin [[$iterm getInst] getName]/CLK] slew_max])}]
                }
                set offset [expr {[mean_arrival $iterms $scene] - $reference}]
                if {$slew > $::env(GATE_FEED_SLEW)} continue
                if {$best eq "" || abs($offset) < abs([lindex $best 2])} { set best [list $feed $cell $offset] }
            }
        }
        if {$best eq ""} { set best [list [lindex $feeds 0] [lindex [split $::env(STATION_GATE_CELLS) ,] end] ""] }
        lassign $best feed cell offset
        $copy swapMaster [[ord::get_db] findMaster $cell]
        set input [$copy findITerm CLK]
        $input disconnect
        $input connect $feed
        puts [format "station gate copy: %s, %d registers, %s fed %d levels above the leaf, %s ps from their arrival without it" \
            [$copy getName] [llength $iterms] $cell [lsearch $feeds $feed] [expr {$offset eq "" ? "-" : [format %.1f $offset]}]]
        incr index
        incr copies
    }
    set old [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $old
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 946 "station gates: [dict size $::station_gates] gates replaced by $copies copies at the leaves"

source [file join [file dirname [info script]] .. top cts_post.tcl]
