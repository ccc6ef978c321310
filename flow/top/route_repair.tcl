# Repair on the routed top, after the detailed route (release 1.3's grade).
#
# The spine hops come out of routing 20 to 90 ps slower than the repair
# after the global route left them, and the bus plan's limit of 65% of the
# period, on the data path alone, is then broken by some hops to position 3
# (run record Release 1.3 layouts). Each hop whose worst path, measured as
# the spine report does, takes over SPINE_ROUTED_LIMIT of the period gets a
# maximum delay of SPINE_ROUTED_AIM of the period on its data path, without
# clock latency, for one repair on the extracted wires, which the router's
# own settings run (TOP_ROUTED_REPAIR); the other hops get none, so that the
# repair spends on those alone. The ingress window is trimmed after it
# (window_trim.tcl).
# the detailed route step sets no dont-use list of its own
source [file join [file dirname [info script]] .. dont_use.tcl]
source [file join [file dirname [info script]] spine_nets.tcl]
proc routed_pins {cells pin} {
    lmap cell $cells { sta::find_pin "$cell/$pin" }
}

# extraction of the routed wires, with the constraints read once it is in
proc routed_extraction {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/route_repair.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    file delete $spef
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC_FILE)
    set_propagated_clock [all_clocks]
}

# data delay of a hop's worst path at the slow corner, from the launching
# register's clock pin, as the spine report takes it
proc routed_hop_delay {from to} {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -scenes slow \
        -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        return 0
    }
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    set clock_pin [sta::find_pin "[get_full_name [$start instance]]/CLK"]
    with_output_to_variable text { report_arrival -scene slow $clock_pin }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock_arrival]} {
        utl::error FLW 966 "route repair: no rising clk arrival at [get_full_name $clock_pin]"
    }
    expr {[get_property [lindex $points end] arrival] - $clock_arrival}
}

routed_extraction
set period [get_property [get_clocks clk] period]
set limit [expr {$::env(SPINE_ROUTED_LIMIT) * $period}]
set aim [expr {$::env(SPINE_ROUTED_AIM) * $period}]
set hub_return [registers_matching $hub_return_pattern]
set constrained {}
for {set position 0} {$position < 4} {incr position} {
    dict for {leg pattern} $stations {
        set station [registers_matching "^u_tap$position/[string range $pattern 1 end]"]
        if {[string match *_rsp $leg]} {
            set from [routed_pins $station CLK]
            set to [routed_pins $hub_return D]
        } else {
            set from [routed_pins [registers_matching [dict get $launches $leg]] CLK]
            set to [routed_pins $station D]
        }
        set delay [routed_hop_delay $from $to]
        if {$delay > $limit} {
            set_max_delay $aim -ignore_clock_latency -from $from -to $to
            lappend constrained [list $from $to]
            utl::info FLW 965 [format "route repair: %s spine hop at position %d takes %.0f ps, aimed at %.0f ps" \
                $leg $position $delay $aim]
        }
    }
}
if {[llength $constrained] && [info exists ::env(TOP_ROUTED_REPAIR)]} {
    source $::env(TOP_ROUTED_REPAIR)
    foreach pair $constrained {
        unset_path_exceptions -from [lindex $pair 0] -to [lindex $pair 1]
    }
}

source [file join [file dirname [info script]] window_trim.tcl]
