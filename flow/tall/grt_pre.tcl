# global route of the tall outline: the strip's settings, in both spines
# spine nets, each held to its hop's planned layers
source [file join [file dirname [info script]] .. top spine_nets.tcl]
source [file join [file dirname [info script]] spines.tcl]
set spine_routing {}
dict for {key nets} [spine_nets] {
    set layers [lsort [dict get $planned_layers {*}$key]]
    set range "[lindex $layers 0]-[lindex $layers end]"
    dict lappend spine_routing $range {*}[dict values $nets]
}

# M2 in the spines
# Global routing spreads nets over the spine's rows before it picks their
# layers, so a row that is full on a bus net's own layer sends the net down
# to M2. The router's M2 between the bank rows is cut to a tenth, which
# leaves it to the stations' short connections and spreads the buses over
# the whole height.
set block [ord::get_db_block]
set spine_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
dict for {name spine} [tall_spines] {
    lassign $spine spine_bottom spine_top spine_left
    set_global_routing_region_adjustment [list $spine_left $spine_bottom $spine_right $spine_top] -layer M2 -adjustment 0.9
}

# clock trunk spacing
# The request and response buses fill M6 along the spine beside the clock
# trunk, whose nets took 55% more capacitance from them than with the buses
# spread over M2 to M6, and the routed tree ran up to 43 ps later at the
# banks. The trunk, its taps and the hub's return leg keep three times the
# layers' spacing.
create_ndr -name clock_trunk -spacing *3
foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|return|tap|hub)} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# wide spine legs
# SPINE_WIDE_LEGS, where set, names legs (comma-separated) whose spine hop
# nets get twice the width and spacing of their layers, which halves the
# wires' resistance.
if {[info exists ::env(SPINE_WIDE_LEGS)]} {
    create_ndr -name spine_wide -width *2 -spacing *2
    set wide_nets 0
    dict for {key nets} [spine_nets] {
        lassign $key leg hop
        if {$hop eq "spine" && $leg in [split $::env(SPINE_WIDE_LEGS) ,]} {
            foreach name [dict keys $nets] {
                assign_ndr -ndr spine_wide -net $name
                incr wide_nets
            }
        }
    }
    utl::info FLW 964 "spine: $wide_nets nets of the legs $::env(SPINE_WIDE_LEGS) at twice width and spacing"
}

# repair and layer settings of the router's own
if {[info exists ::env(TOP_ROUTE_SETTINGS)]} {
    source $::env(TOP_ROUTE_SETTINGS)
}
