# Hold buffer trim on the global routes of release 1.6's top, after the
# flow's own hook (flow/top/grt_post.tcl).
#
# The hold repairs after the tree and after the global route pad each end
# as the wires stand at that moment, and the setup repairs that follow them
# (the spine hops' aims among them) slow many of those paths again. On
# release 1.6's first top, 2,301 of the 3,590 hold buffers on the global
# routes had over 60 ps of hold slack beyond their own delay on every path
# through them at the fast corner. Some stood where the spine's response
# buses of all positions join ahead of the hub's return registers, put there
# for position 0, whose station is clocked 116 ps ahead of the hub at the
# fast corner, and they took the hops from position 3 past the bus plan's
# 65% of the period; with the others, they took the top's cell count over
# its plan (run record of release 1.6's layouts).
#
# Each hold buffer is judged by the worst hold path through it at the fast
# corner: it goes where that path's slack less the buffer's own delay on it
# is at least HOLD_TRIM_FLOOR (ps). The buffers are taken in order of the
# setup slack of the worst path through them at the slow corner, least
# first, so that those on the late paths go first, and each is judged again
# on the timing after the ones before it. Buffers on paths from or to the
# top's ports stay, since the ingress window and the port budgets are
# trimmed and repaired on their own after routing. The trim keeps the floor
# on every path, so the hold repair after it mends only what misses hold
# outright on the new global routes, at a margin of 0, or by the router's
# own settings where TOP_HOLD_MEND names them.
global_route -start_incremental
set trim_floor $::env(HOLD_TRIM_FLOOR)
set block [ord::get_db_block]

# the worst hold path through a hold buffer at the fast corner: its slack and
# the delay on it of each hold buffer that it passes, or "" where the
# buffer stays (no path, or one from or to a port)
proc trim_hold_path {name} {
    set path [lindex [find_timing_paths -through [sta::find_pin $name/Y] -path_delay min -scenes fast \
        -group_path_count 1] 0]
    if {$path eq ""} {
        return ""
    }
    if {[sta::Pin_is_top_level_port [get_property $path startpoint]] \
        || [sta::Pin_is_top_level_port [get_property $path endpoint]]} {
        return ""
    }
    set arrivals {}
    foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set delays {}
    dict for {pin arrival} $arrivals {
        if {![regexp {^(.*)/Y$} $pin -> inst] || ![dict exists $arrivals $inst/A]} continue
        if {![string match hold* [lindex [split $inst /] end]]} continue
        dict set delays $inst [expr {$arrival - [dict get $arrivals $inst/A]}]
    }
    if {![dict exists $delays $name]} {
        return ""
    }
    list [get_property $path slack] $delays
}

# setup slack of the worst path through a buffer at the slow corner
proc trim_setup {name} {
    set path [lindex [find_timing_paths -through [sta::find_pin $name/Y] -path_delay max -scenes slow \
        -group_path_count 1] 0]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

# Rounds: each takes out a set of buffers chosen on one timing, such that
# the worst hold path through each chosen buffer keeps the floor with every
# chosen buffer on it gone, then routes the changed nets again and times
# anew.
set total 0
foreach inst [$block getInsts] {
    if {[string match hold* [lindex [split [$inst getName] /] end]] && [string match BUF* [[$inst getMaster] getName]]} {
        incr total
    }
}
set removed 0
for {set round 0} {$round < $::env(HOLD_TRIM_ROUNDS)} {incr round} {
    estimate_parasitics -global_routing
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* [lindex [split $name /] end]]} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set found [trim_hold_path $name]
        if {$found eq ""} continue
        lassign $found slack delays
        if {$slack - [dict get $delays $name] < $trim_floor} continue
        lappend candidates [list $name [trim_setup $name] $slack $delays]
    }
    # chosen buffers, and for each chosen buffer's path its slack left
    set chosen {}
    set paths {}
    foreach candidate [lsort -real -increasing -index 1 $candidates] {
        lassign $candidate name setup slack delays
        set left $slack
        dict for {inst delay} $delays {
            if {$inst eq $name || [dict exists $chosen $inst]} {
                set left [expr {$left - $delay}]
            }
        }
        if {$left < $trim_floor} continue
        set fits 1
        dict for {other entry} $paths {
            lassign $entry other_left other_delays
            if {[dict exists $other_delays $name] && $other_left - [dict get $other_delays $name] < $trim_floor} {
                set fits 0
                break
            }
        }
        if {!$fits} continue
        dict for {other entry} $paths {
            lassign $entry other_left other_delays
            if {[dict exists $other_delays $name]} {
                dict set paths $other [list [expr {$other_left - [dict get $other_delays $name]}] $other_delays]
            }
        }
        dict set chosen $name 1
        dict set paths $name [list $left $delays]
    }
    utl::info FLW 972 "hold trim: round $round, [llength $candidates] hold buffers with the floor to spare, [dict size $chosen] taken out"
    if {![dict size $chosen]} break
    # remove_buffers without cells takes every buffer out
    set cells [get_cells -quiet [dict keys $chosen]]
    if {[llength $cells] != [dict size $chosen]} {
        utl::error FLW 970 "hold trim: [dict size $chosen] buffers chosen, [llength $cells] found"
    }
    remove_buffers $cells
    incr removed [dict size $chosen]
    global_route -end_incremental
    global_route -start_incremental
}
utl::info FLW 971 [format "hold trim: %d of %d hold buffers out, each leaving at least %.0f ps of hold on its paths" \
    $removed $total $trim_floor]
global_route -end_incremental
estimate_parasitics -global_routing
if {[info exists ::env(TOP_HOLD_MEND)]} {
    source $::env(TOP_HOLD_MEND)
} else {
    repair_timing -hold -hold_margin 0 -verbose
}
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    puts [format "after the hold trim, %s: setup %.1f hold %.1f tns %.1f" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [total_negative_slack -max -scene $corner]]
}
