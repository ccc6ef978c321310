# Hung on the tree's leaves, the registers behind a clock gate come later
# than the registers around them, because the gate and the tree under it add
# to the leaf's delay. Each gate that gate_feed_gates matches (a regular
# expression) has its clock pin moved up the tree, one buffer level at a
# time, to the level at which its registers' mean arrival at the slow corner
# lies nearest the mean of the other registers, of the whole block or, where
# gate_feed_scope matches a prefix of the gate's name, of that prefix, among
# the levels that keep the pin's slew within GATE_FEED_SLEW.
set scene [lindex $::env(CORNERS) 0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc mean_arrival {pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [rise_arrival $pin $scene]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    expr {$count ? $sum / $count : ""}
}

# register clock pins below a net, through buffers and gates
proc clock_sinks {net} {
    set sinks {}
    set level [list $net]
    while {[llength $level]} {
        set next {}
        foreach current $level {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match ICG* $master]} {
                    if {[[$iterm getMTerm] getName] eq "CLK"} { lappend next [[$inst findITerm GCLK] getNet] }
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks [sta::find_pin [$inst getName]/CLK]
                }
            }
        }
        set level $next
    }
    return $sinks
}

set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {
    set name [$inst getName]
    expr {[string match ICG* [[$inst getMaster] getName]] && [regexp $gate_feed_gates $name] ? $name : [continue]} }]
set registers {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && ![string match fakeram* $master]} { lappend registers $pin }
}
set behind {}
foreach name $gates {
    dict set behind $name [clock_sinks [[[$block findInst $name] findITerm GCLK] getNet]]
}
set all_gated [concat {*}[dict values $behind]]
set references {}
foreach name $gates {
    set gate [$block findInst $name]
    set input [$gate findITerm CLK]
    set gated [dict get $behind $name]
    set scope *
    if {$gate_feed_scope ne "" && [regexp $gate_feed_scope $name -> prefix]} { set scope $prefix/* }
    if {![dict exists $references $scope]} {
        set others {}
        foreach pin $registers {
            if {[string match $scope [get_full_name $pin]] && [lsearch -exact $all_gated $pin] < 0} {
                lappend others $pin
            }
        }
        dict set references $scope [list [mean_arrival $others $scene] [llength $others]]
    }
    lassign [dict get $references $scope] reference count
    set sample [lrange $gated 0 7]

    # feeds up the tree from the gate
    set feeds [list [$input getNet]]
    while {[llength $feeds] < 8} {
        set driver [[lindex $feeds end] getFirstDriverInst]
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        lappend feeds [[$driver findITerm A] getNet]
    }
    set best ""
    set best_offset ""
    foreach feed $feeds {
        if {[$input getNet] ne $feed} {
            $input disconnect
            $input connect $feed
        }
        estimate_parasitics -placement
        set slew [get_property [sta::find_pin $name/CLK] slew_max]
        set offset [expr {[mean_arrival $sample $scene] - $reference}]
        if {$slew > $::env(GATE_FEED_SLEW)} continue
        if {$best eq "" || abs($offset) < abs($best_offset)} {
            set best $feed
            set best_offset $offset
        }
    }
    if {$best eq ""} {
        set best [lindex $feeds 0]
        utl::warn FLW 945 "no level keeps the clock slew of $name within $::env(GATE_FEED_SLEW) ps, so it stays on its leaf"
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    puts [format "gate feed: %s fed %d levels up, its registers %.1f ps from the mean of %d others" \
        $name [lsearch $feeds $best] [expr {[mean_arrival $sample $scene] - $reference}] $count]
}

