source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SPINE_STAGE)
load_design $stage.odb $stage.sdc
set routed [file exists $::env(RESULTS_DIR)/$stage.spef]
if {![string match 3_* $stage]} {
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set period [expr {[get_property [get_clocks clk] period]}]

# legs, their registers and pins, and the planned layers of each hop
source [file join [file dirname [info script]] spine_nets.tcl]

proc pins_of {cells pin} {
    lmap cell $cells { sta::find_pin "$cell/$pin" }
}

# manhattan distance from each driver to its load along a path
proc wire_length {points} {
    set block [ord::get_db_block]
    set length 0.0
    set last {}
    foreach point $points {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set inst_name [get_full_name [$pin instance]]
        set iterm [[$block findInst $inst_name] findITerm [string range $name [string length $inst_name]+1 end]]
        lassign [$iterm getAvgXY] found x y
        if {[get_property $pin direction] eq "input" && [llength $last]} {
            set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
    }
    expr {$length / [$block getDbUnitsPerMicron]}
}

# the worst path of a hop, as {delay slack wire}: delay runs from the clock
# pin of the launching register, or from the bank pin with -after, to the
# hop's end.
proc hop {args} {
    set after {}
    if {[lindex $args 0] eq "-after"} {
        set after [lindex $args 1]
        set args [lrange $args 2 end]
    }
    set ends [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
        set points [get_property $end points]
        set delay [get_property [lindex $points end] arrival]
        if {$after eq ""} {
            # a path begins at the register's output, so the clock's late
            # arrival at its clock pin is taken to count the clock-to-output
            # in. The pin's own arrival property also holds data arrivals.
            set start [get_property [lindex $points 0] pin]
            set clock_pin "[get_full_name [$start instance]]/CLK"
            with_output_to_variable text { report_arrival -scene slow [sta::find_pin $clock_pin] }
            if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock_arrival]} {
                error "spine report: no rising clk arrival at $clock_pin"
            }
            set delay [expr {$delay - $clock_arrival}]
        } else {
            foreach point $points {
                if {[string match $after [get_full_name [get_property $point pin]]]} {
                    set delay [expr {$delay - [get_property $point arrival]}]
                    break
                }
            }
        }
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 1]} {
            set worst [list $delay $slack [wire_length $points]]
        }
    }
    return $worst
}

# nets on the worst path to every endpoint of a hop, and their routed
# length in um on each layer. A net that serves several positions counts at
# each of them, with all of its branches.
proc hop_layers {args} {
    set block [ord::get_db_block]
    set ends [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1]
    set nets {}
    foreach end $ends {
        foreach point [lrange [get_property $end points] 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set name [get_full_name $pin]
            set inst_name [get_full_name [$pin instance]]
            set iterm [[$block findInst $inst_name] findITerm [string range $name [string length $inst_name]+1 end]]
            set net [$iterm getNet]
            dict set nets [$net getName] $net
        }
    }
    set lengths {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia] && ![$shapes isPatch]} {
                dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
            }
        }
    }
    set micron [$block getDbUnitsPerMicron]
    dict for {layer length} $lengths {
        dict set lengths $layer [expr {double($length) / $micron}]
    }
    return [list [dict size $nets] $lengths]
}

proc layer_row {leg hop position bank result} {
    upvar layer_rows layer_rows
    lappend layer_rows [list $leg $hop $position $bank {*}$result]
}

proc layer_legs {} {
    upvar stations stations launches launches bank_pins bank_pins hub_return hub_return
    set layer_rows {}
    for {set position 0} {$position < 4} {incr position} {
        dict for {leg pattern} $stations {
            set station [registers_matching "^u_tap$position/[string range $pattern 1 end]"]
            if {[string match *_rsp $leg]} {
                foreach bank [list u_bank_n$position u_bank_s$position] {
                    set through [get_pins $bank/[dict get $bank_pins $leg]]
                    layer_row $leg bank $position $bank [hop_layers -through $through -to [pins_of $station D]]
                }
                layer_row $leg spine $position hub [hop_layers -from [pins_of $station CLK] -to [pins_of $hub_return D]]
            } else {
                set hub [registers_matching [dict get $launches $leg]]
                layer_row $leg spine $position hub [hop_layers -from [pins_of $hub CLK] -to [pins_of $station D]]
                foreach bank [list u_bank_n$position u_bank_s$position] {
                    layer_row $leg bank $position $bank \
                        [hop_layers -from [pins_of $station CLK] -to [get_pins $bank/[dict get $bank_pins $leg]]]
                }
            }
        }
    }
    return $layer_rows
}

proc row {leg hop position bank result planned} {
    upvar period period rows rows
    if {![llength $result]} {
        lappend rows [list $leg $hop $position $bank - - - - $planned]
        return
    }
    lassign $result delay slack wire
    lappend rows [list $leg $hop $position $bank [format %.0f $delay] \
        [format %.0f [expr {100.0 * $delay / $period}]] [format %.0f $slack] [format %.0f $wire] $planned]
}

proc legs {} {
    upvar period period rows rows stations stations launches launches bank_pins bank_pins hub_return hub_return
    set rows {}
    for {set position 0} {$position < 4} {incr position} {
        dict for {leg pattern} $stations {
            set station [registers_matching "^u_tap$position/[string range $pattern 1 end]"]
            if {[string match *_rsp $leg]} {
                foreach bank [list u_bank_n$position u_bank_s$position] {
                    set through [get_pins $bank/[dict get $bank_pins $leg]]
                    row $leg bank $position $bank \
                        [hop -after $bank/[dict get $bank_pins $leg] -through $through -to [pins_of $station D]] 40
                }
                row $leg spine $position hub [hop -from [pins_of $station CLK] -to [pins_of $hub_return D]] 55
            } else {
                set hub [registers_matching [dict get $launches $leg]]
                row $leg spine $position hub [hop -from [pins_of $hub CLK] -to [pins_of $station D]] 52
                foreach bank [list u_bank_n$position u_bank_s$position] {
                    row $leg bank $position $bank \
                        [hop -from [pins_of $station CLK] -to [get_pins $bank/[dict get $bank_pins $leg]]] 40
                }
            }
        }
    }
    return $rows
}

set hub_return [registers_matching $hub_return_pattern]
if {$routed} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
    set timed [legs]
    set on_m6 {}
    set layered [layer_legs]
} else {
    estimate_parasitics -placement
    set timed [legs]

    # the same legs with every signal wire priced as M6, the bus plan's layer
    set_wire_rc -signal -layer M6
    estimate_parasitics -placement
    set on_m6 [legs]
    set layered {}
}

# a spine hop over 65% of the period calls for a mid-spine station, and a
# bank hop over 40% breaks the bank's port budget
set failures 0
set out [open $::env(SPINE_REPORT) w]
puts $out [format "%-9s %-6s %-8s %-10s %6s %5s %6s %6s %6s %6s %5s" \
    leg hop position end delay pct slack wire m6_ps m6_pct plan]
foreach row $timed {
    lassign $row leg hop position bank delay pct slack wire planned
    set m6_delay -
    set m6_pct -
    if {[llength $on_m6]} {
        lassign [lindex $on_m6 [lsearch -exact $timed $row]] - - - - m6_delay m6_pct
    }
    puts $out [format "%-9s %-6s %-8s %-10s %6s %5s %6s %6s %6s %6s %5s" \
        $leg $hop $position $bank $delay $pct $slack $wire $m6_delay $m6_pct $planned]
    set most [expr {$hop eq "spine" ? 65 : 40}]
    if {$delay eq "-"} {
        puts $out "spine fail: $leg $hop at position $position ($bank) has no path"
        incr failures
    } elseif {100.0 * $delay / $period > $most} {
        puts $out [format "spine fail: %s %s at position %s (%s) takes %.1f%% of the period, at most %d%%" \
            $leg $hop $position $bank [expr {100.0 * $delay / $period}] $most]
        incr failures
    }
}

# share of each hop's routed wire on each routing layer and on the hop's
# planned layers, which must carry two thirds of it at least
set least_share [expr {2.0 / 3.0}]
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
foreach row $layered {
    lassign $row leg hop position bank nets lengths
    set planned [dict get $planned_layers $leg $hop]
    set total 0.0
    dict for {layer length} $lengths {
        set total [expr {$total + $length}]
    }
    if {$total == 0} {
        puts $out "spine layers: $leg $hop $position $bank no routed wire"
        puts $out "spine fail: $leg $hop at position $position ($bank) has no routed wire"
        incr failures
        continue
    }
    set shares {}
    set on_plan 0.0
    foreach layer $routing_layers {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        lappend shares $layer [format %.0f%% [expr {100.0 * $length / $total}]]
        if {$layer in $planned} {
            set on_plan [expr {$on_plan + $length / $total}]
        }
    }
    puts $out [format "spine layers: %-9s %-6s %-8s %-10s %s wire %.0f um nets %d planned %s %.0f%%" \
        $leg $hop $position $bank $shares $total $nets [join $planned +] [expr {100.0 * $on_plan}]]
    if {$on_plan < $least_share} {
        puts $out [format "spine fail: %s %s at position %s (%s) has %.0f%% of its wire on %s, at least %.0f%%" \
            $leg $hop $position $bank [expr {100.0 * $on_plan}] [join $planned " and "] [expr {100.0 * $least_share}]]
        incr failures
    }
}
if {$routed && ![llength $layered]} {
    puts $out "spine fail: no hop was measured on the routed layers"
    incr failures
}
puts $out "spine: $failures failures"
close $out
