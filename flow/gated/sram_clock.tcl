# Each SRAM has a clock gate and a driver of its own, the gate fed by the
# tree's branch to it. Each way of feeding the gate is then tried: from the
# net at its input or from the buffer level above, with the driver left at
# the SRAM or moved beside the feed's driver, where it drives the long wire
# itself, the gate beside the driver, and the driver sized as one of
# SRAM_CLOCK_DRIVERS. Each SRAM keeps the way that puts its clock pin nearest
# SRAM_CLOCK_AHEAD before the mean arrival of the registers at the slow
# corner, among those that keep every pin on its clock nets, drivers
# included, within SRAM_CLOCK_SLEW. Buffers left driving nothing go.
set block [ord::get_db_block]
set scene [lindex $::env(CORNERS) 0]
set ahead $::env(SRAM_CLOCK_AHEAD)
set slew_limit $::env(SRAM_CLOCK_SLEW)

proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# the registers' mean arrival, clock gates and SRAMs left out
estimate_parasitics -placement
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set master [get_name [[get_cells -of_objects $pin] liberty_cell]]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    set time [rise_arrival $pin $scene]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
}
set mean [expr {$sum / $count}]

# drivers and gates, where they stand, and the nets up the tree from the
# gates through buffers only
set drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set driver [[[$inst findITerm clk] getNet] getFirstDriverInst]
    if {$driver eq "NULL" || [llength [[[$driver findITerm Y] getNet] getITerms]] != 2} {
        utl::error FLW 935 "the clock of [$inst getName] has no driver of its own"
    }
    set gate [[[$driver findITerm A] getNet] getFirstDriverInst]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]
        || [llength [[[$gate findITerm GCLK] getNet] getITerms]] != 2} {
        utl::error FLW 938 "the clock of [$inst getName] has no gate of its own"
    }
    set feeds [list [[$gate findITerm CLK] getNet]]
    while {[llength $feeds] < 2} {
        set upper [[lindex $feeds end] getFirstDriverInst]
        if {$upper eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} break
        lappend feeds [[$upper findITerm A] getNet]
    }
    set away [expr {[lindex [$driver getLocation] 0] > [[[$inst findITerm clk] getBBox] xMin] ? 1 : -1}]
    dict set drivers [$inst getName] [list $driver $feeds [$driver getLocation] [[$driver getMaster] getName] $gate $away]
}

# ways of feeding a driver
proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
proc net_pins {net} {
    lmap iterm [$net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}
proc feed_driver {entry level beside cell} {
    lassign $entry driver feeds home master gate away
    set feed [lindex $feeds $level]
    set input [$gate findITerm CLK]
    if {[$input getNet] ne $feed} {
        $input disconnect
        $input connect $feed
    }
    if {$beside} {
        $driver setLocation {*}[[$feed getFirstDriverInst] getLocation]
    } else {
        $driver setLocation {*}$home
    }
    $driver swapMaster [[ord::get_db] findMaster $cell]

    # the gate stands against the driver's side away from the SRAM
    lassign [$driver getLocation] x y
    if {$away > 0} {
        $gate setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    } else {
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
    }
    return $feed
}

# trials; the feed net may keep the slew that it has before the trials, if
# that is over the limit
set before {}
dict for {name entry} $drivers {
    foreach feed [lindex $entry 1] {
        dict set before $feed [expr {max($slew_limit, [worst_slew [net_pins $feed]])}]
    }
}
set best {}
foreach {level beside} {0 0 0 1 1 0 1 1} {
    if {[info exists sram_clock_levels] && $level >= $sram_clock_levels} continue
    foreach cell $::env(SRAM_CLOCK_DRIVERS) {
        set tried {}
        dict for {name entry} $drivers {
            if {$level >= [llength [lindex $entry 1]]} continue
            dict set tried $name [feed_driver $entry $level $beside $cell]
        }
        estimate_parasitics -placement
        dict for {name feed} $tried {
            set time [rise_arrival [get_pins $name/clk] $scene]
            if {$time eq ""} continue
            set offset [expr {$mean - $time}]
            set driver [lindex [dict get $drivers $name] 0]
            set gate [lindex [dict get $drivers $name] 4]
            if {[worst_slew [net_pins [[$driver findITerm Y] getNet]]] > $slew_limit
                || [worst_slew [net_pins [[$gate findITerm GCLK] getNet]]] > $slew_limit
                || [worst_slew [net_pins $feed]] > [dict get $before $feed]} continue
            if {![dict exists $best $name] || abs($offset - $ahead) < abs([lindex [dict get $best $name] 3] - $ahead)} {
                dict set best $name [list $level $beside $cell $offset]
            }
        }
    }
}
dict for {name entry} $drivers {
    if {![dict exists $best $name]} {
        utl::warn FLW 936 "no way of feeding keeps the clock slew of $name within $slew_limit ps, so the tree's stays"
        dict set best $name [list 0 0 [lindex $entry 3] ""]
    }
    feed_driver $entry {*}[lrange [dict get $best $name] 0 2]
}
estimate_parasitics -placement
dict for {name entry} $drivers {
    lassign [dict get $best $name] level beside cell
    puts [format "sram clock: %s %.1f ps ahead, %s fed %d levels up, %s" $name \
        [expr {$mean - [rise_arrival [get_pins $name/clk] $scene]}] $cell $level \
        [expr {$beside ? "beside its feed" : "at the SRAM"}]]
}

# buffers left idle, spare cells apart
set removed 0
while 1 {
    set idle {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend idle $inst $net
        }
    }
    if {![llength $idle]} break
    foreach {inst net} $idle {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
estimate_parasitics -placement
utl::info FLW 930 "SRAM clocks: [dict size $drivers] drivers set, register mean [format %.1f $mean] ps at $scene, $removed idle buffers removed"
