proc registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm CLK] ne "NULL" && [regexp $pattern [$inst getName]]} {
            lappend found [sta::find_instance [$inst getName]]
        }
    }
    return $found
}

# spine hop targets
# The spine hops have a whole period by the constraints, so a repair that
# stops at zero slack, or sizes cells down for area where slack is left,
# leaves them far slower than the bus plan's figures, on which the choice of
# a mid-spine station rests. With the clock trunk and the buses on their
# planned layers, the routed hops came out up to 17% of the period slower
# than this repair left them, so for this repair only, request and update
# hops aim at 45% of the period and response hops at 48%.
set period [get_property [get_clocks clk] period]
set hub_launch [registers {^u_(hash\.(inst|perm)|update\.upd)_}]
set request_stations [registers {^u_tap[0-3]/(north_|south_)?(inst_req|perm_req|upd)_}]
set response_stations [registers {^u_tap[0-3]/(inst_(valid|hit|index|segment|lot_class|collar_low|collar_high)|perm_(valid|accept|reason))\y}]
set hub_return [registers {^u_return\.}]
# SPINE_AIMS, where set, gives the two shares instead (request,response),
# and SPINE_AIM_LATENCY = 0 measures them without the clock latency, on the
# data path alone, as the bus plan's limit of 65% is read.
set aims {0.45 0.48}
if {[info exists ::env(SPINE_AIMS)]} {
    set aims [split $::env(SPINE_AIMS) ,]
}
set latency {}
if {[info exists ::env(SPINE_AIM_LATENCY)] && !$::env(SPINE_AIM_LATENCY)} {
    set latency -ignore_clock_latency
}
set_max_delay [expr {[lindex $aims 0] * $period}] {*}$latency -from $hub_launch -to $request_stations
set_max_delay [expr {[lindex $aims 1] * $period}] {*}$latency -from $response_stations -to $hub_return
if {[info exists ::env(TOP_REPAIR_SETTINGS)]} {
    source $::env(TOP_REPAIR_SETTINGS)
}
# SPINE_REPAIR_ARGS, where set, gives this repair further options
set spine_repair_args {}
if {[info exists ::env(SPINE_REPAIR_ARGS)]} {
    set spine_repair_args $::env(SPINE_REPAIR_ARGS)
}
repair_timing -setup -repair_tns 100 -verbose {*}$spine_repair_args
unset_path_exceptions -from $hub_launch -to $request_stations
unset_path_exceptions -from $response_stations -to $hub_return
