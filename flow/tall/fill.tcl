# ahead of the detailed route: the strip's fill, then the request and
# response spine hops' nets opened to every routing layer for the router,
# which follows their global routes in part (the router's own setting)
source [file join [file dirname [info script]] .. top fill.tcl]
source [file join [file dirname [info script]] .. top spine_nets.tcl]
set ::route_open_nets {}
dict for {key nets} [spine_nets] {
    lassign $key leg hop
    if {$hop eq "spine" && $leg ne "upd"} {
        lappend ::route_open_nets {*}[dict keys $nets]
    }
}
set ::route_open_nets [lsort -unique $::route_open_nets]
if {[info exists ::env(TALL_ROUTE_RELEASE)]} {
    source $::env(TALL_ROUTE_RELEASE)
}
