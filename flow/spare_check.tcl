# Spare cells of a final layout against the level's plan (SPARE_PLAN), from
# its DEF (SPARE_DEF) and LEFs (SPARE_LEFS). Failures are printed as
# "spare fail:". On a placement ahead of the tree (SPARE_STAGE=placed) a
# spare flop's clock pin is on its clock port's own net, the spares are not
# yet FIXED, and the reach is printed but not judged, since neither the
# spares nor the other cells are legalized yet.
foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
}
read_def $::env(SPARE_DEF)
source $::env(SPARE_PLAN)
set block [ord::get_db_block]
set placed [expr {[info exists ::env(SPARE_STAGE)] && $::env(SPARE_STAGE) eq "placed"}]
set failures 0
proc fail {text} {
    global failures
    puts "spare fail: $text"
    incr failures
}
proc um {value} { ord::dbu_to_microns $value }
proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc signal_pins {inst io} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        expr {[$mterm getIoType] eq $io && [$mterm getSigType] in {SIGNAL CLOCK} ? $iterm : [continue]}
    }
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# count and mix, group by group
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group]} {
        dict lappend spares $group $inst
    }
}
set planned 0
set found 0
set by_master [dict create]
foreach group $spare_groups {
    lassign $group name x y clock masters
    set want [dict create $spare_tie 1]
    foreach {master count} $masters { dict incr want $master $count }
    set have [dict create]
    set insts [expr {[dict exists $spares $name] ? [dict get $spares $name] : {}}]
    foreach inst $insts { dict incr have [[$inst getMaster] getName] }
    dict for {master count} $want {
        incr planned $count
        set got [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
        if {$got != $count} { fail "group $name: $got $master, plan $count" }
    }
    dict for {master count} $have {
        incr found $count
        dict incr by_master $master $count
        if {![dict exists $want $master]} { fail "group $name: $count $master, not in the plan" }
    }
    dict unset spares $name
}
dict for {name insts} $spares {
    fail "group $name: [llength $insts] spare cells, not in the plan"
}
puts "spare count: $found cells in [llength $spare_groups] groups, plan $planned"
puts "spare mix: [join [lmap {master count} [lsort -stride 2 $by_master] { list $master $count }] {, }]"

# masters of the level's dont-use list; the clock gate master that the
# tree's hook gives every clock gate (SPARE_DONT_USE_SWAP) stands apart
set barred 0
foreach {master count} $by_master {
    if {[info exists ::env(SPARE_DONT_USE_SWAP)] && $master eq $::env(SPARE_DONT_USE_SWAP)} continue
    foreach pattern $::env(SPARE_DONT_USE) {
        if {[string match $pattern $master]} {
            fail "$count spare cells of the dont-use master $master"
            incr barred $count
            break
        }
    }
}

# clock and scan nets back to their port, through buffers, inverters and
# clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$driver getMaster] getName]]} { return "" }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# scan chains, traced from every scan input port through flops, buffers and
# inverters to a scan output or a block's scan input
set on_chain [dict create]
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set front [list [$bterm getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {[dict exists $on_chain [$inst getName]]} continue
                dict set on_chain [$inst getName] [$bterm getName]
                lappend front [[$inst findITerm QN] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend front [[lindex [signal_pins $inst OUTPUT] 0] getNet]
            }
        }
    }
}

# spares that a metal ECO took into use, one name a line
set used_spares [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set file [open $::env(SPARE_USED)]
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        if {[$block findInst $line] eq "NULL"} { fail "used spare $line is not in the layout" }
        dict set used_spares $line 0
    }
    close $file
}

# pins of every spare
set open_inputs 0
set railed 0
set loaded 0
set flops 0
set off_tree 0
set off_chain 0
foreach group $spare_groups {
    lassign $group name x y clock masters
    set tie [$block findInst spare_${name}_tie]
    if {$tie eq "NULL"} continue
    set tie_net [[lindex [signal_pins $tie OUTPUT] 0] getNet]
    if {$tie_net eq "NULL"} {
        fail "group $name: the tie cell drives nothing"
        set tie_net ""
    } else {
        foreach iterm [$tie_net getITerms] {
            if {$iterm ne [lindex [signal_pins $tie OUTPUT] 0] && ![string match spare_${name}_* [[$iterm getInst] getName]]} {
                fail "group $name: the tie net reaches [pin_name $iterm]"
            }
        }
        if {[llength [$tie_net getBTerms]]} { fail "group $name: the tie net reaches a port" }
    }
    foreach inst [$block getInsts] {
        if {![string match spare_${name}_* [$inst getName]] || $inst eq $tie} continue
        set master [[$inst getMaster] getName]
        set flop [string match SDFH* $master]
        set in_use [dict exists $used_spares [$inst getName]]
        if {$in_use} { dict set used_spares [$inst getName] $name }
        foreach iterm [signal_pins $inst INPUT] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail "[pin_name $iterm] is floating"
                incr open_inputs
                continue
            }
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
                fail "[pin_name $iterm] is tied to the rail [$net getName]"
                incr railed
                continue
            }
            switch $pin {
                CLK {
                    if {([llength [$net getBTerms]] && !$placed) || [source_port $net] ne $clock} {
                        fail "[pin_name $iterm] is not on the tree of $clock"
                        incr off_tree
                    }
                }
                SE {
                    if {[source_port $net] ne "scan_en"} { fail "[pin_name $iterm] is not on scan_en" }
                }
                SI { }
                default {
                    if {$in_use} {
                        if {$net eq $tie_net} { fail "[pin_name $iterm] is on its tie cell, but the spare is listed as used" }
                    } elseif {$net ne $tie_net} {
                        fail "[pin_name $iterm] is on [$net getName], not on its group's tie cell"
                    }
                }
            }
        }
        foreach iterm [signal_pins $inst OUTPUT] {
            set net [$iterm getNet]
            if {$flop} continue
            set joined [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
            if {$in_use} {
                if {!$joined} { fail "[pin_name $iterm] drives nothing, but the spare is listed as used" }
                continue
            }
            if {$joined} {
                fail "[pin_name $iterm] drives [$net getName]"
                incr loaded
            }
        }
        if {$flop} {
            incr flops
            if {![dict exists $on_chain [$inst getName]]} {
                fail "[$inst getName] is on no scan chain"
                incr off_chain
            }
        }
        if {!$placed && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "[$inst getName] is [$inst getPlacementStatus], not FIXED"
        }
    }
}
puts "spare pins: $open_inputs floating inputs, $railed inputs on a rail, $loaded outputs connected"
if {[dict size $used_spares]} {
    set by_group [dict create]
    dict for {spare group} $used_spares {
        if {$group eq "0"} { fail "used spare $spare is in no group of the plan" }
        dict incr by_group $group
    }
    puts "spare use: [dict size $used_spares] in use, [join [lmap {group count} $by_group {format "%s %d" $group $count}] {, }]"
}
puts "spare flops: $flops, $off_tree off the tree, $off_chain off a chain"

# fill and decap never on a spare's sites
set overlaps 0
set rows [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master] || [string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [string match spare_* [$inst getName]] [$inst getName]]
    }
}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] - previous_end previous_spare previous_name
        lassign [lindex $cells $i] start - spare name
        if {$start < $previous_end && ($spare || $previous_spare)} {
            fail "$name overlaps $previous_name"
            incr overlaps
        }
    }
}
puts "spare sites: $overlaps fill or decap cells on a spare's sites"

# reach of the grid from the centres of its clusters
set points {}
foreach group $spare_groups {
    lassign $group name plan_x plan_y clock
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match spare_${name}_* [$inst getName]]} {
            lassign [centre $inst] cx cy
            lappend xs $cx
            lappend ys $cy
        }
    }
    if {![llength $xs]} continue
    puts [format "spare group %s: %d cells, centre %.2f %.2f um, plan %s %s, %s" $name [llength $xs] \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $plan_x $plan_y $clock]
    if {![string match $spare_grid_pattern $name]} continue
    lappend points [list $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set spread [lsort -real [lmap point $points { lindex $point 3 }]]
puts [format "spare clusters: %d, spread (x plus y) median %.1f um, most %.1f um" [llength $points] \
    [lindex $spread [expr {[llength $spread] / 2}]] [lindex $spread end]]
set west [expr {[info exists spare_reach_west] ? $spare_reach_west : 1e9}]
set covered 0
set beyond 0
set farthest {0 ""}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} continue
    lassign [centre $inst] x y
    if {$x > $west} continue
    set reach $spare_reach
    foreach area $spare_reach_areas {
        lassign $area left bottom right top area_reach
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set reach $area_reach }
    }
    set best 1e9
    foreach point $points {
        set best [expr {min($best, abs($x - [lindex $point 1]) + abs($y - [lindex $point 2]))}]
    }
    incr covered
    if {$best > [lindex $farthest 0]} { set farthest [list $best [$inst getName]] }
    if {$best > $reach} {
        incr beyond
        if {$beyond <= 10 && !$placed} { fail [format "%s lies %.2f um from the nearest cluster, beyond %s um" [$inst getName] $best $reach] }
    }
}
if {$beyond > 10 && !$placed} { fail "[expr {$beyond - 10}] more cells beyond the reach" }
puts [format "spare reach: %d cells, %d beyond, farthest %.2f um (%s)%s" $covered $beyond [lindex $farthest 0] [lindex $farthest 1] \
    [expr {$placed ? ", not judged before detailed placement" : ""}]]

# groups that must stand near the logic that they serve
foreach rule $spare_near {
    lassign $rule pattern cells distance share
    set group_cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> name] && [string match $pattern $name]} {
            lappend group_cells [centre $inst]
        }
    }
    set served 0
    set near 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || ![string match $cells [$inst getName]]} continue
        lassign [centre $inst] x y
        incr served
        foreach point $group_cells {
            if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $distance} {
                incr near
                break
            }
        }
    }
    if {!$served || ![llength $group_cells]} {
        fail "groups $pattern: no cells of $cells or of the groups"
        continue
    }
    puts [format "spare near: groups %s within %s um of %d of %d cells of %s (%.1f%%)" \
        $pattern $distance $near $served $cells [expr {100.0 * $near / $served}]]
    if {$near < $share * $served} {
        fail [format "groups %s within %s um of %.1f%% of %s, under %.0f%%" $pattern $distance \
            [expr {100.0 * $near / $served}] $cells [expr {100.0 * $share}]]
    }
}
puts "spare: $failures failures"
