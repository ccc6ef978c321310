# Ingress window trim on the routed top, after the detailed route.
#
# The window at the hdr_* inputs is the worst setup slack of any ingress
# path at the slow corner and the worst hold slack of any at the fast one.
# The hold repair pads each path on the estimated wires of the placement and
# the global route, so that after routing the paths with the least setup are
# often those with hold to spare, and the reverse. Each path is balanced
# here on the routed extraction: a hold buffer that only this path uses is
# taken out where that raises the lesser of its setup and hold slack and
# leaves hold at least WINDOW_HOLD_FLOOR (ps). The nets whose pins changed
# are routed again.
utl::info FLW 960 "window trim: extraction of the routed top"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set trim_spef $::env(RESULTS_DIR)/window_trim.spef
write_spef $trim_spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $trim_spef
}
# the port budgets' reference is set from the arrivals at the time the
# constraints are read, so they are read once the extraction is in
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set trim_floor $::env(WINDOW_HOLD_FLOOR)

# arrival at each pin of a path, by name
proc trim_arrivals {path} {
    set arrivals {}
    foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    return $arrivals
}

# hold buffers of the path that no other path shares: one load on the net
# into them and on the net out of them
proc trim_private_buffers {path} {
    set block [ord::get_db_block]
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst_name [get_full_name [$pin instance]]
        if {![string match hold* [lindex [split $inst_name /] end]]} continue
        set inst [$block findInst $inst_name]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} continue
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {[llength [$in_net getITerms]] != 2 || [llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]]} continue
        lappend found $inst_name
    }
    return $found
}

set block [ord::get_db_block]
set removals {}
set before_setup {}
set before_hold {}
set after_setup {}
set after_hold {}
foreach port [get_ports hdr_* -filter "direction == input"] {
    set max_path [lindex [find_timing_paths -from $port -path_delay max -scenes slow] 0]
    set min_path [lindex [find_timing_paths -from $port -path_delay min -scenes fast] 0]
    if {$max_path eq "" || $min_path eq ""} {
        utl::error FLW 961 "window trim: [get_full_name $port] has no timed path"
    }
    set setup [get_property $max_path slack]
    set hold [get_property $min_path slack]
    lappend before_setup $setup
    lappend before_hold $hold
    set slow_arrivals [trim_arrivals $max_path]
    set fast_arrivals [trim_arrivals $min_path]
    foreach name [trim_private_buffers $min_path] {
        if {![dict exists $slow_arrivals $name/Y] || ![dict exists $slow_arrivals $name/A]} continue
        set slow_delay [expr {[dict get $slow_arrivals $name/Y] - [dict get $slow_arrivals $name/A]}]
        set fast_delay [expr {[dict get $fast_arrivals $name/Y] - [dict get $fast_arrivals $name/A]}]
        set new_setup [expr {$setup + $slow_delay}]
        set new_hold [expr {$hold - $fast_delay}]
        if {$new_hold < $trim_floor || min($new_setup, $new_hold) <= min($setup, $hold)} continue
        lappend removals $name
        set setup $new_setup
        set hold $new_hold
    }
    lappend after_setup $setup
    lappend after_hold $hold
}
utl::info FLW 962 [format "window trim: setup %.1f hold %.1f ps before, %.1f and %.1f foreseen after, %d hold buffers out" \
    [tcl::mathfunc::min {*}$before_setup] [tcl::mathfunc::min {*}$before_hold] \
    [tcl::mathfunc::min {*}$after_setup] [tcl::mathfunc::min {*}$after_hold] [llength $removals]]

# take the buffers out, each one's load joined to the net into it, and route
# those nets again
if {[llength $removals]} {
    global_route -start_incremental
    set rerouted {}
    foreach name $removals {
        set inst [$block findInst $name]
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $in_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        dict set rerouted [$in_net getName] $in_net
    }
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/window_trim_drc.rpt -verbose 1
    utl::info FLW 963 "window trim: [dict size $rerouted] nets routed again"
}
file delete $trim_spef

# window repair
# Where WINDOW_REPAIR names the router's own repair on the routed wires, it
# runs for the ingress paths alone once the trim is done: their registers'
# clock uncertainty is raised by WINDOW_SETUP_AIM for setup and by
# WINDOW_HOLD_AIM for hold, so that no other path counts as short of either.
if {[info exists ::env(WINDOW_REPAIR)]} {
    set ingress_clocks [get_pins -of_objects [get_cells u_ingress.*] -filter "name == CLK"]
    set_clock_uncertainty -setup [expr {28 + $::env(WINDOW_SETUP_AIM)}] $ingress_clocks
    set_clock_uncertainty -hold [expr {8 + $::env(WINDOW_HOLD_AIM)}] $ingress_clocks
    source $::env(WINDOW_REPAIR)
    set ingress [get_ports hdr_* -filter "direction == input"]
    utl::info FLW 967 [format "window repair: setup %.1f hold %.1f ps over the aims after it" \
        [get_property [lindex [find_timing_paths -from $ingress -path_delay max -scenes slow] 0] slack] \
        [get_property [lindex [find_timing_paths -from $ingress -path_delay min -scenes fast] 0] slack]]
    read_sdc $::env(TOP_SDC_FILE)
    set_propagated_clock [all_clocks]
}
