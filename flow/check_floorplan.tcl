# floorplan and scan targets of a placed block, read from its DEF; the
# settings come from the environment (see the bank's use in the Makefile)
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "check_floorplan: $name is not set" }
    return $default
}

foreach lef [setting CHECK_LEFS] {
    read_lef $lef
}
read_def [setting CHECK_DEF]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    global failures
    puts "check fail: $text"
    incr failures
}
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
lassign [setting UTILIZATION] least most
puts [format "utilization %.1f%%" $utilization]
if {$utilization < $least || $utilization > $most} {
    fail [format "utilization %.1f%% outside %s to %s%%" $utilization $least $most]
}

# halos: no row, and once the cells are legal no cell, closer to a macro
# than the halo
set halo [expr {round([setting HALO] * $dbu)}]
set legal [expr {[setting LEGAL 0] eq "1"}]
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
            fail "row [$row getName] enters the halo of [$macro getName]"
            break
        }
    }
    if {!$legal} continue
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
            fail "[$inst getName] lies in the halo of [$macro getName]"
            break
        }
    }
}

# pins: one edge, one layer, interfaces in order along the edge
set die [$block getDieArea]
set edge [setting PIN_EDGE]
set layer [setting PIN_LAYER]
set groups [setting PIN_ORDER]
set positions [lrepeat [llength $groups] {}]
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne $layer} {
        fail "port $name is on [[$box getTechLayer] getName], not $layer"
    }
    set on_edge [dict create \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
    if {![dict get $on_edge $edge]} {
        fail "port $name is not on the $edge edge"
    }
    set along [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set index 0
    foreach patterns $groups {
        if {[matches $name $patterns]} {
            lset positions $index [concat [lindex $positions $index] $along]
            break
        }
        incr index
    }
}
set last -1
foreach patterns $groups found $positions {
    if {![llength $found]} {
        fail "no port matches $patterns"
        continue
    }
    set first [tcl::mathfunc::min {*}$found]
    if {$first < $last} {
        fail "ports $patterns are out of order along the $edge edge"
    }
    set last [tcl::mathfunc::max {*}$found]
}

# macros: columns from west to east, orientation and stacking in each
set columns {}
foreach macro [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros] {
    set x [[$macro getBBox] xMin]
    if {[llength $columns] && abs([lindex $columns end 0] - $x) < $dbu} {
        lset columns end 1 [concat [lindex $columns end 1] $macro]
    } else {
        lappend columns [list $x [list $macro]]
    }
}
set orientations [setting MACRO_ORIENTATIONS]
set stack [setting MACRO_STACK]
if {[llength $columns] != [llength $orientations]} {
    fail "[llength $columns] macro columns, expected [llength $orientations]"
}
foreach column $columns orientation $orientations {
    if {$column eq ""} break
    set members [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }}} [lindex $column 1]]
    set masters [lmap macro $members { [$macro getMaster] getName }]
    if {$masters ne $stack} {
        fail "column at [um [lindex $column 0]] um holds $masters from the top, expected $stack"
    }
    foreach macro $members {
        if {[$macro getOrient] ne $orientation} {
            fail "[$macro getName] is [$macro getOrient], expected $orientation"
        }
    }
}

# channels: each gap that macro pins face, between columns or to the core
lassign [setting CHANNEL] narrowest widest
proc pin_side {macro} {
    set box [$macro getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        return [expr {([$pin xMin] + [$pin xMax]) / 2 < $middle ? "west" : "east"}]
    }
    return none
}
for {set i 0} {$i < [llength $columns]} {incr i} {
    set macro [lindex $columns $i 1 0]
    set box [$macro getBBox]
    set side [pin_side $macro]
    if {$side eq "east"} {
        set edge_x [expr {$i + 1 < [llength $columns] ? [[[lindex $columns [expr {$i + 1}] 1 0] getBBox] xMin] : [$core xMax]}]
        set width [um [expr {$edge_x - [$box xMax]}]]
    } else {
        set edge_x [expr {$i > 0 ? [[[lindex $columns [expr {$i - 1}] 1 0] getBBox] xMax] : [$core xMin]}]
        set width [um [expr {[$box xMin] - $edge_x}]]
    }
    puts [format "column %d: pins face %s, channel %.2f um" $i $side $width]
    if {$width < $narrowest || $width > $widest} {
        fail [format "channel of %.2f um on the pin side of column %d, expected %s to %s um" $width $i $narrowest $widest]
    }
}

# layers: no pin or supply wire above the top layer
set top [[[ord::get_db_tech] findLayer [setting TOP_LAYER]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top} {
                fail "supply [$net getName] has wires on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}

# scan chains: from each scan_in through buffers and flops to its scan_out
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
proc next_stops {net} {
    set stops {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend stops $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend stops {*}[next_stops [$out getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend stops [$bterm getName] }
    }
    return $stops
}
set lengths {}
set chain_count [setting CHAINS]
for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$k\] drives nothing"
        continue
    }
    set stops [next_stops [$port getNet]]
    set length 0
    set last ""
    while {1} {
        set flops [lsearch -all -inline -not $stops scan_out*]
        if {[llength $flops] != 1} {
            fail "chain $k branches or breaks after $length flops"
            break
        }
        set flop [lindex $flops 0]
        if {[dict get $scan_flops [$flop getName]]} {
            fail "chain $k meets [$flop getName] a second time"
            break
        }
        dict set scan_flops [$flop getName] 1
        incr length
        set last $flop
        set qn [[$flop findITerm QN] getNet]
        set stops [expr {$qn eq "NULL" ? {} : [next_stops $qn]}]
        set out [lsearch -inline $stops scan_out*]
        if {$out ne ""} {
            if {$out ne "scan_out\[$k\]"} {
                fail "chain $k ends at $out"
            }
            break
        }
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        fail "chain $k ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    puts "chain $k: $length flops"
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missed} {
    fail "$missed scan flops are in no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths differ by more than one"
}

puts "check_floorplan: $failures failures"
if {$failures} {
    exit 1
}
